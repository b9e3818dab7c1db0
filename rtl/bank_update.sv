// ----------------------------------------------------------------------------
// bank_update.sv    Modify stage with bypass, count update and responses
// ----------------------------------------------------------------------------

module bank_update
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        decode_valid,
  input  group_t                      decode_group,
  input  logic                        decode_inject,
  input  logic [2:0]                  decode_source,
  input  view_t                       decode_view,
  input  logic                        decode_corrected,
  input  logic [CODEWORD_BITS-1:0]    decode_codewords [WAYS],
  input  logic                        scrub_enable,

  // Modify register, written to the macros at the next edge
  output logic                        modify_valid,
  output logic                        modify_write_record,
  output logic                        modify_write_tag,
  output logic                        modify_place,
  output logic [1:0]                  modify_way,
  output record_t                     modify_record,
  output logic [CODEWORD_BITS-1:0]    modify_other_half,
  output logic [FINGERPRINT_BITS-1:0] modify_fingerprint,
  output logic                        modify_inject,

  // Responses and events, one per lane
  output logic [1:0]                  rsp_valid,
  output response_t                   rsp_word [2],
  output logic [1:0]                  event_corrected,
  output logic [1:0]                  event_uncorrectable,
  output logic [1:0]                  event_tag_error,

  // Free command
  output logic                        free_valid,
  output free_t                       free_word,
  output logic                        free_return,

  // Scrub request
  output logic                        scrub_request,
  output logic [FINGERPRINT_BITS-1:0] scrub_fingerprint,

  output logic                        busy
);

  // --------------------------------------------------------------------------
  // Bypass select
  // --------------------------------------------------------------------------

  view_t modify_view;
  view_t history_view;
  view_t source;
  logic  from_memory;

  // The fingerprint compare was made at issue and the select arrives one-hot
  // (memory, modify, history), so only this select lies in the loop through
  // the count update
  assign source = ({$bits(view_t){decode_source[0]}} & decode_view)
               | ({$bits(view_t){decode_source[1]}} & modify_view)
               | ({$bits(view_t){decode_source[2]}} & history_view);

  assign from_memory = decode_source[0];

  // --------------------------------------------------------------------------
  // Command classes
  // --------------------------------------------------------------------------

  group_t                 group;
  logic                   legal;
  logic                   lookup;
  logic                   insert;
  logic                   increment;
  logic                   decrement;
  logic [2:0]             members;
  logic [COUNT_BITS-1:0]  count;
  logic [EXTENT_BITS-1:0] stored;
  logic                   saturated;
  logic                   hit_ok;
  logic                   blocked;
  logic                   free_any;
  logic [1:0]             place_way;

  assign group     = decode_group;
  assign legal     = is_legal(group.opcode);
  assign lookup    = group.opcode == OP_LOOKUP;
  assign insert    = group.opcode == OP_INSERT;
  assign increment = group.opcode == OP_INCREMENT;
  assign decrement = group.opcode == OP_DECREMENT;
  assign members   = group.members;
  assign count     = source.record.count;
  assign stored    = source.record.extent;
  assign saturated = source.record.saturate;
  assign hit_ok    = source.hit && !source.uncorrectable;
  assign blocked   = !source.hit && source.tag_error;
  assign free_any  = |source.free_ways;
  assign place_way = first_way(source.free_ways);

  // --------------------------------------------------------------------------
  // Count update
  // --------------------------------------------------------------------------

  logic                  grow;
  logic                  shrink;
  logic                  empties;
  logic                  place;
  logic [COUNT_BITS:0]   sum;
  logic                  reaches_max;
  logic [COUNT_BITS-1:0] difference;

  assign grow        = hit_ok && !saturated && (insert || increment);
  assign shrink      = hit_ok && !saturated && decrement;
  assign place       = insert && !source.hit && !source.tag_error && free_any;
  assign sum         = {1'b0, count} + (COUNT_BITS + 1)'(members);
  assign reaches_max = sum >= (COUNT_BITS + 1)'(COUNT_MAX);
  assign difference  = count - COUNT_BITS'(members);
  assign empties     = shrink && (count <= COUNT_BITS'(members));

  view_t next_view;

  always_comb begin
    next_view = source;
    if (grow) begin
      next_view.record.count    = reaches_max ? COUNT_MAX : sum[COUNT_BITS-1:0];
      next_view.record.saturate = reaches_max;
    end
    if (shrink) begin
      next_view.record.count = difference;
    end
    if (empties) begin
      next_view.hit                   = 1'b0;
      next_view.record                = '0;
      next_view.free_ways[source.way] = 1'b1;
    end
    if (place) begin
      next_view.hit                  = 1'b1;
      next_view.way                  = place_way;
      next_view.free_ways[place_way] = 1'b0;
      next_view.record.saturate      = 1'b0;
      next_view.record.count         = COUNT_BITS'(members);
      next_view.record.extent        = group.extent;
    end
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic write_record;
  logic write_tag;

  // A hit without a double error writes its record back, corrected, even
  // when the count does not change
  assign write_record = is_update(group.opcode) && (hit_ok || place);
  assign write_tag    = empties || place;

  // --------------------------------------------------------------------------
  // Member responses
  // --------------------------------------------------------------------------

  typedef struct packed {
    response_t word;
    logic      corrected;
    logic      uncorrectable;
    logic      tag_error;
  } lane_t;

  lane_t      member [MEMBERS];
  logic [2:0] member_count;

  assign member_count = decode_valid ? members : 3'd0;

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      logic [2:0]          position;
      logic [COUNT_BITS:0] reached;
      position                   = 3'(i + 1);
      reached                    = decrement ? ({1'b0, count} - (COUNT_BITS + 1)'(position))
                                             : ({1'b0, count} + (COUNT_BITS + 1)'(position));
      member[i]                  = '0;
      member[i].word.tag         = group.tags[i];
      if (!legal) begin
        member[i].word.status    = ST_ILLEGAL;
      end else if (source.hit && source.uncorrectable) begin
        member[i].word.status    = ST_DATA_ERROR;
        member[i].uncorrectable  = 1'b1;
      end else if (blocked) begin
        member[i].word.status    = ST_DATA_ERROR;
        member[i].tag_error      = 1'b1;
      end else if (lookup) begin
        if (source.hit) begin
          member[i].word.status  = ST_HIT;
          member[i].word.extent  = stored;
          member[i].word.count   = count;
        end else begin
          member[i].word.status  = ST_MISS;
        end
      end else if (source.hit) begin
        if (saturated) begin
          member[i].word.status  = ST_PINNED;
          member[i].word.extent  = stored;
          member[i].word.count   = COUNT_MAX;
        end else if (!decrement) begin
          member[i].word.extent  = stored;
          if (reached > (COUNT_BITS + 1)'(COUNT_MAX)) begin
            member[i].word.status = ST_PINNED;
            member[i].word.count  = COUNT_MAX;
          end else begin
            member[i].word.status = ST_HIT;
            member[i].word.count  = reached[COUNT_BITS-1:0];
          end
        end else if (COUNT_BITS'(position) < count) begin
          member[i].word.status  = ST_HIT;
          member[i].word.extent  = stored;
          member[i].word.count   = reached[COUNT_BITS-1:0];
        end else if (COUNT_BITS'(position) == count) begin
          member[i].word.status  = ST_FREED;
          member[i].word.extent  = stored;
        end else if (source.tag_error) begin
          member[i].word.status  = ST_DATA_ERROR;
          member[i].tag_error    = 1'b1;
        end else begin
          member[i].word.status  = ST_MISS;
        end
      end else if (insert && free_any) begin
        member[i].word.status    = (i == 0) ? ST_INSERTED : ST_HIT;
        member[i].word.extent    = group.extent;
        member[i].word.count     = COUNT_BITS'(position);
      end else if (insert) begin
        member[i].word.status    = ST_FULL;
      end else begin
        member[i].word.status    = ST_MISS;
      end
    end
    member[0].corrected = legal && from_memory && decode_corrected;
  end

  // --------------------------------------------------------------------------
  // Response lanes
  // --------------------------------------------------------------------------

  // A group of three or four answers over two cycles. Issue admits a command
  // only when the lanes can take its members, so nothing here overflows.
  lane_t      held [2];
  logic [1:0] held_count;
  lane_t      lane_next [2];
  logic [1:0] lane_valid_next;
  lane_t      held_next [2];
  logic [2:0] total;

  assign total = 3'(held_count) + member_count;

  always_comb begin
    case (held_count)
      2'd2: begin
        lane_next[0] = held[0];
        lane_next[1] = held[1];
        held_next[0] = member[0];
        held_next[1] = member[1];
      end
      2'd1: begin
        lane_next[0] = held[0];
        lane_next[1] = member[0];
        held_next[0] = member[1];
        held_next[1] = member[2];
      end
      default: begin
        lane_next[0] = member[0];
        lane_next[1] = member[1];
        held_next[0] = member[2];
        held_next[1] = member[3];
      end
    endcase
    lane_valid_next[0] = total >= 3'd1;
    lane_valid_next[1] = total >= 3'd2;
  end

  logic lane_clk;
  logic held_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_valid_next[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (total > 3'd2),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge lane_clk) begin
    rsp_word[0] <= lane_next[0].word;
    rsp_word[1] <= lane_next[1].word;
  end

  always_ff @(posedge held_clk) begin
    held <= held_next;
  end

  // --------------------------------------------------------------------------
  // Free command
  // --------------------------------------------------------------------------

  logic free_next;

  assign free_next = decode_valid && decrement && empties && (count != '0);

  always_ff @(posedge clk) begin
    if (free_next) begin
      free_word.extent <= stored;
      free_word.tag    <= group.tags[count[1:0] - 2'd1];
    end
  end

  assign free_return = decode_valid && decrement && !free_next;

  // --------------------------------------------------------------------------
  // Scrub request
  // --------------------------------------------------------------------------

  assign scrub_request     = decode_valid && lookup && from_memory && decode_corrected && scrub_enable;
  assign scrub_fingerprint = group.fingerprint;

  // --------------------------------------------------------------------------
  // Modify and history registers
  // --------------------------------------------------------------------------

  logic modify_clk;
  logic history_clk;

  clock_gate u_modify_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (modify_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (modify_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge modify_clk) begin
    modify_view         <= next_view;
    modify_write_record <= write_record;
    modify_write_tag    <= write_tag;
    modify_place        <= place;
    modify_other_half   <= decode_codewords[next_view.way ^ 2'd1];
    modify_fingerprint  <= group.fingerprint;
    modify_inject       <= decode_inject;
  end

  // The write takes its way and record from the new view
  assign modify_way    = modify_view.way;
  assign modify_record = modify_view.record;

  always_ff @(posedge history_clk) begin
    history_view <= modify_view;
  end

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid        <= 1'b0;
      held_count          <= '0;
      rsp_valid           <= '0;
      event_corrected     <= '0;
      event_uncorrectable <= '0;
      event_tag_error     <= '0;
      free_valid          <= 1'b0;
    end else begin
      modify_valid        <= decode_valid;
      held_count          <= (total > 3'd2) ? 2'(total - 3'd2) : 2'd0;
      rsp_valid           <= lane_valid_next;
      free_valid          <= free_next;
      for (int l = 0; l < 2; l++) begin
        event_corrected[l]     <= lane_valid_next[l] && lane_next[l].corrected;
        event_uncorrectable[l] <= lane_valid_next[l] && lane_next[l].uncorrectable;
        event_tag_error[l]     <= lane_valid_next[l] && lane_next[l].tag_error;
      end
    end
  end

  assign busy = modify_valid || (held_count != 2'd0) || (rsp_valid != 2'd0) || free_valid;

endmodule
