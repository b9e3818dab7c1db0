// ----------------------------------------------------------------------------
// refcount_model.sv    Transaction-level reference model of the tracker
// ----------------------------------------------------------------------------

package refcount_model_pkg;

  import refcount_pkg::*;

  localparam int MAX_BANKS = 8;
  localparam int BUCKETS   = 1 << BUCKET_BITS;

  // One way as stored: tag word fields and record fields. A record keeps
  // the mask of codeword bits that an injection has inverted, so the model
  // knows whether a read sees a clean, correctable or uncorrectable word.
  typedef struct packed {
    logic [KEY_BITS-1:0]    key;
    logic                   valid;
    logic                   parity;
    logic [EXTENT_BITS-1:0] extent;
    logic [COUNT_BITS-1:0]  count;
    logic                   saturated;
    logic [63:0]            flips;
  } way_t;

  typedef struct packed {
    response_t response;
    logic      freed;
    free_t     free_word;
  } outcome_t;

  class refcount_model;

    int          banks;
    way_t        table_ways [MAX_BANKS][BUCKETS][WAYS];
    bit          scrub_enable;
    int unsigned corrected;
    int unsigned uncorrectable;
    int unsigned tag_errors;

    // Pending injection
    bit          inject_armed;
    bit          inject_record;
    bit          inject_double;
    int          inject_bank;
    int          inject_bit;

    function new(int bank_count);
      banks = bank_count;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets and clear
    // ------------------------------------------------------------------------

    function void clear();
      for (int b = 0; b < MAX_BANKS; b++)
        for (int i = 0; i < BUCKETS; i++)
          for (int w = 0; w < WAYS; w++)
            table_ways[b][i][w] = '0;
    endfunction

    function void reset();
      clear();
      scrub_enable  = 1'b1;
      corrected     = 0;
      uncorrectable = 0;
      tag_errors    = 0;
      inject_armed  = 1'b0;
      inject_record = 1'b0;
      inject_double = 1'b0;
      inject_bank   = 0;
      inject_bit    = 0;
    endfunction

    function void clear_counters();
      corrected     = 0;
      uncorrectable = 0;
      tag_errors    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Addressing
    // ------------------------------------------------------------------------

    function int bank_of(logic [FINGERPRINT_BITS-1:0] fingerprint);
      return int'(fingerprint[127:BANK_SELECT_LSB]) % banks;
    endfunction

    function int bucket_of(logic [FINGERPRINT_BITS-1:0] fingerprint);
      return int'(fingerprint[BUCKET_BITS-1:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Injection
    // ------------------------------------------------------------------------

    function void arm(bit record, bit double_bit, int bank, int bit_index);
      inject_armed  = 1'b1;
      inject_record = record;
      inject_double = double_bit;
      inject_bank   = bank;
      inject_bit    = bit_index;
    endfunction

    function void disarm();
      inject_armed = 1'b0;
    endfunction

    function void invert_tag_bit(int bank, int bucket, int way, int bit_index);
      if (bit_index < KEY_BITS)
        table_ways[bank][bucket][way].key[bit_index] ^= 1'b1;
      else if (bit_index == KEY_BITS)
        table_ways[bank][bucket][way].valid ^= 1'b1;
      else if (bit_index == KEY_BITS + 1)
        table_ways[bank][bucket][way].parity ^= 1'b1;
    endfunction

    // A record word holds the even way in [63:0] and the odd way in [127:64]
    function void invert_record_bit(int bank, int bucket, int way, int bit_index);
      int target;
      target = (way & ~1) + bit_index / 64;
      table_ways[bank][bucket][target].flips[bit_index % 64] ^= 1'b1;
    endfunction

    function void tag_written(int bank, int bucket, int way);
      if (inject_armed && !inject_record && inject_bank == bank) begin
        invert_tag_bit(bank, bucket, way, inject_bit);
        if (inject_double)
          invert_tag_bit(bank, bucket, way, (inject_bit + 1) % 128);
        inject_armed = 1'b0;
      end
    endfunction

    // The written way gets a fresh codeword; its partner keeps its own bits
    function void record_written(int bank, int bucket, int way);
      table_ways[bank][bucket][way].flips = '0;
      if (inject_armed && inject_record && inject_bank == bank) begin
        invert_record_bit(bank, bucket, way, inject_bit);
        if (inject_double)
          invert_record_bit(bank, bucket, way, (inject_bit + 1) % 128);
        inject_armed = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries for test generators
    // ------------------------------------------------------------------------

    function bit parity_error(int bank, int bucket, int way);
      way_t entry;
      entry = table_ways[bank][bucket][way];
      return ^{entry.key, entry.valid, entry.parity};
    endfunction

    function int find_way(logic [FINGERPRINT_BITS-1:0] fingerprint);
      int bank;
      int bucket;
      bank   = bank_of(fingerprint);
      bucket = bucket_of(fingerprint);
      for (int w = 0; w < WAYS; w++) begin
        way_t entry;
        entry = table_ways[bank][bucket][w];
        if (!parity_error(bank, bucket, w) && entry.valid && entry.key == fingerprint[127:BUCKET_BITS])
          return w;
      end
      return -1;
    endfunction

    function int count_of(logic [FINGERPRINT_BITS-1:0] fingerprint);
      int way;
      way = find_way(fingerprint);
      if (way < 0)
        return 0;
      return int'(table_ways[bank_of(fingerprint)][bucket_of(fingerprint)][way].count);
    endfunction

    function int occupied_ways(int bank, int bucket);
      int total;
      total = 0;
      for (int w = 0; w < WAYS; w++)
        if (table_ways[bank][bucket][w].valid)
          total++;
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // One command, executed alone
    // ------------------------------------------------------------------------

    function outcome_t execute(command_t command);
      outcome_t result;
      int       bank;
      int       bucket;
      int       hit_way;
      int       free_way;
      bit       bad_parity;
      int       errors;
      way_t     entry;

      result                    = '0;
      result.response.tag       = command.tag;
      result.response.status    = ST_ILLEGAL;
      result.free_word.tag      = command.tag;

      if (command.opcode < OP_LOOKUP || command.opcode > OP_DECREMENT)
        return result;

      bank       = bank_of(command.fingerprint);
      bucket     = bucket_of(command.fingerprint);
      hit_way    = -1;
      free_way   = -1;
      bad_parity = 1'b0;

      // Tag match and parity on all four ways
      for (int w = 0; w < WAYS; w++) begin
        entry = table_ways[bank][bucket][w];
        if (parity_error(bank, bucket, w))
          bad_parity = 1'b1;
        else if (entry.valid && entry.key == command.fingerprint[127:BUCKET_BITS] && hit_way < 0)
          hit_way = w;
        else if (!entry.valid && free_way < 0)
          free_way = w;
      end

      // Miss
      if (hit_way < 0) begin
        if (bad_parity) begin
          result.response.status = ST_DATA_ERROR;
          if (tag_errors != 32'hFFFF_FFFF)
            tag_errors++;
          return result;
        end
        if (command.opcode != OP_INSERT) begin
          result.response.status = ST_MISS;
          return result;
        end
        if (free_way < 0) begin
          result.response.status = ST_FULL;
          return result;
        end
        entry           = '0;
        entry.key       = command.fingerprint[127:BUCKET_BITS];
        entry.valid     = 1'b1;
        entry.parity    = ^{entry.key, entry.valid};
        entry.extent    = command.extent;
        entry.count     = 1;
        table_ways[bank][bucket][free_way] = entry;
        tag_written(bank, bucket, free_way);
        record_written(bank, bucket, free_way);
        result.response.status = ST_INSERTED;
        result.response.extent = command.extent;
        result.response.count  = 1;
        return result;
      end

      // Hit: record decode
      entry  = table_ways[bank][bucket][hit_way];
      errors = $countones(entry.flips);
      if (errors >= 2) begin
        result.response.status = ST_DATA_ERROR;
        if (uncorrectable != 32'hFFFF_FFFF)
          uncorrectable++;
        return result;
      end
      if (errors == 1 && corrected != 32'hFFFF_FFFF)
        corrected++;

      result.response.extent = entry.extent;

      // Lookup, with the scrub of a corrected word
      if (command.opcode == OP_LOOKUP) begin
        result.response.status = ST_HIT;
        result.response.count  = entry.count;
        if (errors == 1 && scrub_enable)
          record_written(bank, bucket, hit_way);
        return result;
      end

      // Pinned entries keep their record but write it back, corrected
      if (entry.saturated) begin
        record_written(bank, bucket, hit_way);
        result.response.status = ST_PINNED;
        result.response.count  = COUNT_MAX;
        return result;
      end

      if (command.opcode == OP_DECREMENT) begin
        entry.count = entry.count - 1'b1;
        // Freeing writes the way's tag word and codeword as zero
        if (entry.count == 0) begin
          table_ways[bank][bucket][hit_way] = '0;
          tag_written(bank, bucket, hit_way);
          record_written(bank, bucket, hit_way);
          result.response.status  = ST_FREED;
          result.response.count   = 0;
          result.freed            = 1'b1;
          result.free_word.extent = entry.extent;
          return result;
        end
      end else begin
        entry.count = entry.count + 1'b1;
        if (entry.count == COUNT_MAX)
          entry.saturated = 1'b1;
      end
      table_ways[bank][bucket][hit_way] = entry;
      record_written(bank, bucket, hit_way);
      result.response.status = ST_HIT;
      result.response.count  = entry.count;
      return result;
    endfunction

  endclass

endpackage
