// ----------------------------------------------------------------------------
// bank_issue.sv    Issue stage with hazard rules, reservations and credits
// ----------------------------------------------------------------------------

module bank_issue
  import refcount_pkg::*;
  import bank_pkg::*;
#(
  parameter int RSP_CREDITS  = 8,
  parameter int FREE_CREDITS = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Input queue head
  input  logic                        queue_valid,
  input  command_t                    queue_word,
  output logic                        queue_pop,

  // Conflict queue
  input  logic                        conflict_valid,
  input  group_t                      conflict_head,
  input  logic                        conflict_bucket_hit,
  input  logic                        conflict_combine_ok,
  input  logic                        conflict_combine_at_head,
  input  logic                        conflict_full,
  output logic                        conflict_pop,
  output logic                        conflict_append,
  output logic                        conflict_combine,

  // Commands in flight behind the issue register
  input  logic                        read_update,
  input  logic [FINGERPRINT_BITS-1:0] read_fingerprint,
  input  logic                        read_inject,
  input  logic                        decode_update,

  // Scrub after a corrected lookup
  input  logic                        scrub_request,
  input  logic [FINGERPRINT_BITS-1:0] scrub_fingerprint,
  output logic                        scrub_pending,

  // Credits
  input  logic [1:0]                  rsp_credit,
  input  logic                        free_credit,
  input  logic                        free_return,

  // Control
  input  logic                        hold,
  input  logic                        inject_arm,
  input  logic                        inject_used,

  // Issue register
  output logic                        issue_valid,
  output stage_t                      issue_stage
);

  // --------------------------------------------------------------------------
  // Updates in flight
  // --------------------------------------------------------------------------

  // Issued one cycle ago (issue register) and two cycles ago (read register).
  // The record port is booked for a read when an update issued three cycles
  // ago writes at this command's read edge.
  logic                        update_1;
  logic                        update_2;
  logic [FINGERPRINT_BITS-1:0] fingerprint_1;
  logic [FINGERPRINT_BITS-1:0] fingerprint_2;
  logic                        slot_free;

  assign update_1      = issue_valid && is_update(issue_stage.group.opcode);
  assign update_2      = read_update;
  assign fingerprint_1 = issue_stage.group.fingerprint;
  assign fingerprint_2 = read_fingerprint;
  assign slot_free     = !decode_update;

  // --------------------------------------------------------------------------
  // Credits and response lanes
  // --------------------------------------------------------------------------

  localparam int FREE_BITS = $clog2(FREE_CREDITS + 1);

  logic [3:0]           rsp_available;
  logic [FREE_BITS-1:0] free_available;
  logic [1:0] overflow;

  // --------------------------------------------------------------------------
  // Conflict queue head
  // --------------------------------------------------------------------------

  logic       head_same_1;
  logic       head_same_2;
  logic       head_bucket_1;
  logic       head_bucket_2;
  logic       head_blocked;
  logic       head_decrement;
  logic       head_credit_ok;
  logic       head_lanes_ok;
  logic       head_issue;

  assign head_same_1    = update_1 && (fingerprint_1 == conflict_head.fingerprint);
  assign head_same_2    = update_2 && (fingerprint_2 == conflict_head.fingerprint);
  assign head_bucket_1  = update_1
                       && (fingerprint_1[BUCKET_BITS-1:0] == conflict_head.fingerprint[BUCKET_BITS-1:0]);
  assign head_bucket_2  = update_2
                       && (fingerprint_2[BUCKET_BITS-1:0] == conflict_head.fingerprint[BUCKET_BITS-1:0]);
  assign head_blocked   = (head_bucket_1 && (!head_same_1 || issue_stage.inject))
                       || (head_bucket_2 && (!head_same_2 || read_inject));
  assign head_decrement = conflict_head.opcode == OP_DECREMENT;
  assign head_credit_ok = (rsp_available >= 4'(conflict_head.members))
                       && (!head_decrement || (free_available != '0));
  assign head_lanes_ok  = 3'(overflow) + conflict_head.members <= 3'd4;
  assign head_issue     = conflict_valid
                       && !hold
                       && !head_blocked
                       && slot_free
                       && head_credit_ok
                       && head_lanes_ok;

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------

  logic [FINGERPRINT_BITS-1:0] scrub_held;
  logic                        scrub_busy;
  logic                        scrub_issue;

  // A scrub waits until no update of its bucket is in flight and takes no
  // bypass
  assign scrub_busy  = (update_1 && (fingerprint_1[BUCKET_BITS-1:0] == scrub_held[BUCKET_BITS-1:0]))
                    || (update_2 && (fingerprint_2[BUCKET_BITS-1:0] == scrub_held[BUCKET_BITS-1:0]));
  assign scrub_issue = scrub_pending
                    && !head_issue
                    && !hold
                    && !scrub_busy
                    && slot_free;

  // --------------------------------------------------------------------------
  // Input queue head
  // --------------------------------------------------------------------------

  logic queue_legal;
  logic queue_update;
  logic queue_decrement;
  logic queue_same_1;
  logic queue_same_2;
  logic queue_bucket_1;
  logic queue_bucket_2;
  logic queue_other;
  logic queue_injected;
  logic queue_credit_ok;
  logic rule_queue;
  logic rule_other;
  logic rule_booked;
  logic queue_to_conflict;
  logic queue_issue;

  assign queue_legal     = is_legal(queue_word.opcode);
  assign queue_update    = is_update(queue_word.opcode);
  assign queue_decrement = queue_word.opcode == OP_DECREMENT;
  assign queue_same_1    = update_1 && (fingerprint_1 == queue_word.fingerprint);
  assign queue_same_2    = update_2 && (fingerprint_2 == queue_word.fingerprint);
  assign queue_bucket_1  = update_1
                        && (fingerprint_1[BUCKET_BITS-1:0] == queue_word.fingerprint[BUCKET_BITS-1:0]);
  assign queue_bucket_2  = update_2
                        && (fingerprint_2[BUCKET_BITS-1:0] == queue_word.fingerprint[BUCKET_BITS-1:0]);
  assign queue_other     = (queue_bucket_1 && !queue_same_1) || (queue_bucket_2 && !queue_same_2);

  // While an injection is armed, the bucket of an update that may carry it is
  // read only after its write, so that no bypass hides the inverted bits
  assign queue_injected  = (queue_bucket_1 && issue_stage.inject) || (queue_bucket_2 && read_inject);

  // Credits returned while the conflict queue head lacks them are kept for it
  assign queue_credit_ok = !(conflict_valid && !head_credit_ok)
                        && (rsp_available != 4'd0)
                        && (!queue_decrement || (free_available != '0));

  // Rules 1 to 3 in order
  assign rule_queue      = queue_legal && conflict_bucket_hit;
  assign rule_other      = queue_legal && ((queue_update && queue_other) || queue_injected);
  assign rule_booked     = queue_update && (queue_same_1 || queue_same_2) && !slot_free;

  assign queue_to_conflict = queue_valid
                          && !hold
                          && (rule_queue || rule_other || rule_booked);
  assign queue_issue       = queue_valid
                          && !hold
                          && !head_issue
                          && !scrub_issue
                          && !rule_queue
                          && !rule_other
                          && (slot_free || !queue_legal)
                          && queue_credit_ok;

  // Combining into the head is refused whenever the head may leave, judged
  // without the hazard compares to keep them off this path
  logic head_may_issue;

  assign head_may_issue   = conflict_valid
                         && !hold
                         && slot_free
                         && head_credit_ok
                         && head_lanes_ok;
  assign conflict_combine = queue_to_conflict
                         && rule_queue
                         && conflict_combine_ok
                         && !(head_may_issue && conflict_combine_at_head);
  assign conflict_append  = queue_to_conflict
                         && !conflict_combine
                         && !conflict_full;
  assign conflict_pop     = head_issue;
  assign queue_pop        = queue_issue || conflict_combine || conflict_append;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  logic   issue_next;
  stage_t stage_next;
  logic   issue_clk;

  assign issue_next = head_issue || scrub_issue || queue_issue;

  always_comb begin
    stage_next = '0;
    if (head_issue) begin
      stage_next.group        = conflict_head;
      stage_next.from_modify  = head_same_1;
      stage_next.from_history = head_same_2 && !head_same_1;
    end else if (scrub_issue) begin
      stage_next.group.opcode      = OP_INCREMENT;
      stage_next.group.fingerprint = scrub_held;
      stage_next.group.members     = 3'd0;
    end else begin
      stage_next.group.opcode      = queue_word.opcode;
      stage_next.group.fingerprint = queue_word.fingerprint;
      stage_next.group.extent      = queue_word.extent;
      stage_next.group.members     = 3'd1;
      stage_next.group.tags[0]     = queue_word.tag;
      stage_next.from_modify       = queue_same_1;
      stage_next.from_history      = queue_same_2 && !queue_same_1;
    end
    stage_next.inject = inject_arm && !inject_used && is_update(stage_next.group.opcode);
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_next),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_stage <= stage_next;
  end

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  logic [2:0] issued_members;
  logic       issued_decrement;
  logic [3:0] lanes_needed;

  assign issued_members   = issue_next ? stage_next.group.members : 3'd0;
  assign issued_decrement = issue_next && (stage_next.group.opcode == OP_DECREMENT);
  assign lanes_needed     = 4'(overflow) + 4'(issued_members);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid    <= 1'b0;
      rsp_available  <= 4'(RSP_CREDITS);
      free_available <= FREE_BITS'(FREE_CREDITS);
      overflow       <= '0;
    end else begin
      issue_valid    <= issue_next;
      rsp_available  <= rsp_available - 4'(issued_members) + 4'(rsp_credit);
      free_available <= free_available - FREE_BITS'(issued_decrement) + FREE_BITS'(free_credit)
                      + FREE_BITS'(free_return);
      overflow       <= (issue_next && (lanes_needed > 4'd2)) ? 2'(lanes_needed - 4'd2) : 2'd0;
    end
  end

  // Scrub register
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pending <= 1'b0;
    end else if (scrub_request && (scrub_issue || !scrub_pending)) begin
      scrub_pending <= 1'b1;
    end else if (scrub_issue) begin
      scrub_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_request && (scrub_issue || !scrub_pending)) begin
      scrub_held <= scrub_fingerprint;
    end
  end

endmodule
