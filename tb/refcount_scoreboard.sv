// ----------------------------------------------------------------------------
// refcount_scoreboard.sv    Response, free and tag checks against the model
// ----------------------------------------------------------------------------

package refcount_scoreboard_pkg;

  import refcount_pkg::*;
  import refcount_model_pkg::*;

  localparam int TAG_COUNT = 1 << TAG_BITS;

  class refcount_scoreboard;

    refcount_model model;

    // Outstanding commands by tag
    response_t   expected [int];
    command_t    issued   [int];
    longint      accepted_at [int];

    // Free commands owed, in the order their decrements executed
    free_t       frees_owed [$];
    longint      freed_at   [$];

    // Tag pool; a tag returns when its response and any free are taken
    int          tag_pool [$];
    bit          tag_busy [TAG_COUNT];
    bit          tag_free_owed [TAG_COUNT];
    bit          tag_response_owed [TAG_COUNT];

    // Statistics
    int          errors;
    longint      accepted;
    longint      answered;
    longint      freed;
    longint      status_seen [8];
    longint      longest_wait;
    bit          verbose;

    // Longest wait of the commands of one fingerprint
    logic [FINGERPRINT_BITS-1:0] watched;
    longint      watched_wait;

    // Commands whose latency a case bounds, by fingerprint
    bit          timed [logic [FINGERPRINT_BITS-1:0]];
    longint      timed_wait;
    longint      timed_limit;
    string       timed_case;
    longint      accept_cycles [$];

    function new(refcount_model reference_model, int pool_size);
      model = reference_model;
      errors = 0;
      verbose = 0;
      accepted = 0;
      answered = 0;
      freed = 0;
      longest_wait = 0;
      watched = '0;
      watched_wait = 0;
      timed_wait = 0;
      timed_limit = 0;
      timed_case = "";
      foreach (status_seen[i])
        status_seen[i] = 0;
      set_pool(pool_size);
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH ERROR %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Tag pool
    // ------------------------------------------------------------------------

    function void set_pool(int pool_size);
      tag_pool.delete();
      for (int t = 0; t < TAG_COUNT; t++) begin
        tag_busy[t] = 0;
        tag_free_owed[t] = 0;
        tag_response_owed[t] = 0;
      end
      for (int t = 0; t < pool_size; t++)
        tag_pool.push_back(t * (TAG_COUNT / pool_size));
    endfunction

    function int take_tag();
      int tag;
      if (tag_pool.size() == 0)
        return -1;
      tag = tag_pool.pop_front();
      tag_busy[tag] = 1;
      return tag;
    endfunction

    function void release_tag(int tag);
      if (tag_busy[tag] && !tag_free_owed[tag] && !tag_response_owed[tag]) begin
        tag_busy[tag] = 0;
        tag_pool.push_back(tag);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function void accept(int port, command_t command, longint cycle);
      outcome_t result;
      int tag;
      tag = int'(command.tag);
      if (expected.exists(tag))
        fail($sformatf("cycle %0d: bench reused tag %03h while outstanding", cycle, tag));
      result = model.execute(command);
      expected[tag]    = result.response;
      issued[tag]      = command;
      accepted_at[tag] = cycle;
      tag_response_owed[tag] = 1;
      if (result.freed) begin
        frees_owed.push_back(result.free_word);
        freed_at.push_back(cycle);
        tag_free_owed[tag] = 1;
      end
      accepted++;
      if (timed.num() > 0)
        accept_cycles.push_back(cycle);
      if (verbose)
        $display("cycle %0d: port %0d accepts tag %03h opcode %0d fingerprint %032h -> status %0d count %0d",
                 cycle, port, tag, command.opcode, command.fingerprint,
                 result.response.status, result.response.count);
    endfunction

    function void response(int port, response_t observed, longint cycle);
      int tag;
      response_t wanted;
      tag = int'(observed.tag);
      if (!expected.exists(tag)) begin
        fail($sformatf("cycle %0d: response %0d carries tag %03h, which is not outstanding (status %0d count %0d)",
                       cycle, port, tag, observed.status, observed.count));
        return;
      end
      wanted = expected[tag];
      if (verbose)
        $display("cycle %0d: response %0d tag %03h status %0d extent %09h count %0d",
                 cycle, port, tag, observed.status, observed.extent, observed.count);
      if (observed.status != wanted.status || observed.extent != wanted.extent || observed.count != wanted.count)
        fail($sformatf("cycle %0d: tag %03h opcode %0d fingerprint %032h: status %0d extent %09h count %0d, expected status %0d extent %09h count %0d",
                       cycle, tag, issued[tag].opcode, issued[tag].fingerprint,
                       observed.status, observed.extent, observed.count,
                       wanted.status, wanted.extent, wanted.count));
      if (cycle - accepted_at[tag] > longest_wait)
        longest_wait = cycle - accepted_at[tag];
      if (issued[tag].fingerprint == watched && cycle - accepted_at[tag] > watched_wait)
        watched_wait = cycle - accepted_at[tag];
      if (timed.exists(issued[tag].fingerprint)) begin
        if (cycle - accepted_at[tag] > timed_wait)
          timed_wait = cycle - accepted_at[tag];
        if (timed_limit > 0 && cycle - accepted_at[tag] > timed_limit)
          fail($sformatf("cycle %0d: tag %03h opcode %0d fingerprint %032h accepted at cycle %0d answered after %0d cycles, beyond %0d (%s)",
                         cycle, tag, issued[tag].opcode, issued[tag].fingerprint, accepted_at[tag],
                         cycle - accepted_at[tag], timed_limit, timed_case));
      end
      status_seen[observed.status[2:0]]++;
      expected.delete(tag);
      issued.delete(tag);
      accepted_at.delete(tag);
      tag_response_owed[tag] = 0;
      release_tag(tag);
      answered++;
    endfunction

    function void free_taken(free_t observed, longint cycle);
      int index;
      index = -1;
      foreach (frees_owed[i])
        if (frees_owed[i] == observed && index < 0)
          index = i;
      if (index < 0) begin
        fail($sformatf("cycle %0d: free command extent %09h tag %03h was not owed",
                       cycle, observed.extent, observed.tag));
        return;
      end
      if (verbose)
        $display("cycle %0d: free command extent %09h tag %03h", cycle, observed.extent, observed.tag);
      frees_owed.delete(index);
      freed_at.delete(index);
      tag_free_owed[observed.tag] = 0;
      release_tag(int'(observed.tag));
      freed++;
    endfunction

    // ------------------------------------------------------------------------
    // Reset and end of run
    // ------------------------------------------------------------------------

    // A core reset loses every command, response and free command in flight
    function void core_reset(int pool_size);
      expected.delete();
      issued.delete();
      accepted_at.delete();
      frees_owed.delete();
      freed_at.delete();
      model.reset();
      set_pool(pool_size);
    endfunction

    function int outstanding();
      return expected.num() + frees_owed.size();
    endfunction

    function longint oldest(longint cycle);
      longint age;
      age = 0;
      foreach (accepted_at[t])
        if (cycle - accepted_at[t] > age)
          age = cycle - accepted_at[t];
      foreach (freed_at[i])
        if (cycle - freed_at[i] > age)
          age = cycle - freed_at[i];
      return age;
    endfunction

    function void final_check();
      foreach (expected[t])
        fail($sformatf("tag %03h (opcode %0d, fingerprint %032h) accepted at cycle %0d was never answered",
                       t, issued[t].opcode, issued[t].fingerprint, accepted_at[t]));
      foreach (frees_owed[i])
        fail($sformatf("free command extent %09h tag %03h owed since cycle %0d never left",
                       frees_owed[i].extent, frees_owed[i].tag, freed_at[i]));
    endfunction

  endclass

endpackage
