// ----------------------------------------------------------------------------
// bank_stall_monitor.sv    Per-bank stall counters of the rate runs
// ----------------------------------------------------------------------------

// Reads bank state through hierarchical names, which the sign-off bench may
// not do, so only tb/run.sh builds this file and binds it into the bench.
module bank_stall_monitor
  import refcount_pkg::*;
#(
  parameter int BANKS = 6
) (
  input logic                        clock,
  input logic                        window,
  input logic [FINGERPRINT_BITS-1:0] hot_fingerprint
);

  // Input queue head in a cycle
  localparam int HEAD_EMPTY         = 0;
  localparam int HEAD_ISSUED        = 1;
  localparam int HEAD_APPENDED      = 2;
  localparam int HEAD_COMBINED      = 3;
  localparam int HEAD_RECORD_PORT   = 4;
  localparam int HEAD_CONFLICT_HEAD = 5;
  localparam int HEAD_CONFLICT_FULL = 6;
  localparam int HEAD_CREDITS       = 7;
  localparam int HEAD_HOLD          = 8;
  localparam int HEAD_OTHER         = 9;
  localparam int HEAD_STATES        = 10;

  // Conflict queue head waiting
  localparam int WAIT_BUCKET      = 0;
  localparam int WAIT_RECORD_PORT = 1;
  localparam int WAIT_CREDITS     = 2;
  localparam int WAIT_LANES       = 3;
  localparam int WAIT_OTHER       = 4;
  localparam int WAIT_STATES      = 5;

  // Sampled a little after the falling edge, once the bench has driven and
  // probed the ports, so that every decision for the next edge has settled
  localparam real SETTLE_NS = 0.2;

  longint cycles;
  longint ready_low [2];
  longint short_of_credit [BANKS][2];
  longint head_state [BANKS][HEAD_STATES];
  longint conflict_wait [BANKS][WAIT_STATES];
  longint groups [BANKS][5];
  longint scrubs [BANKS];
  longint updates_issued [BANKS];
  longint lookups_issued [BANKS];
  longint conflict_peak [BANKS];
  longint full_group_append [BANKS];
  longint hot_alone [BANKS];
  longint hot_grouped [BANKS];
  longint hot_groups [BANKS];
  bit     counting = 1'b0;

  // --------------------------------------------------------------------------
  // Port ready
  // --------------------------------------------------------------------------

  always begin
    @(negedge clock);
    #(SETTLE_NS);
    if (window) begin
      counting = 1'b1;
      cycles++;
      if (!refcount_tracker_tb.dut.cmd0_ready)
        ready_low[0]++;
      if (!refcount_tracker_tb.dut.cmd1_ready)
        ready_low[1]++;
    end else if (counting) begin
      counting = 1'b0;
      report();
      clear_counters();
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Room of one bank for an ingress after this cycle's takes
  function automatic bit room_left(logic take, logic other_take, logic none_taken, logic one_taken,
                                   logic two_taken);
    if (take && other_take)
      return two_taken;
    if (take || other_take)
      return one_taken;
    return none_taken;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    always begin
      @(negedge clock);
      #(SETTLE_NS);
      if (window) begin
        // Credits that will hold cmdN_ready low at the next edge
        if (!room_left(refcount_tracker_tb.dut.u_command_ingress0.take[b],
                       refcount_tracker_tb.dut.u_command_ingress0.other_take[b],
                       refcount_tracker_tb.dut.u_command_ingress0.room_none_taken[b],
                       refcount_tracker_tb.dut.u_command_ingress0.room_one_taken[b],
                       refcount_tracker_tb.dut.u_command_ingress0.room_two_taken[b]))
          short_of_credit[b][0]++;
        if (!room_left(refcount_tracker_tb.dut.u_command_ingress1.take[b],
                       refcount_tracker_tb.dut.u_command_ingress1.other_take[b],
                       refcount_tracker_tb.dut.u_command_ingress1.room_none_taken[b],
                       refcount_tracker_tb.dut.u_command_ingress1.room_one_taken[b],
                       refcount_tracker_tb.dut.u_command_ingress1.room_two_taken[b]))
          short_of_credit[b][1]++;

        if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_valid)
          head_state[b][HEAD_EMPTY]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_combine)
          head_state[b][HEAD_COMBINED]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_append)
          head_state[b][HEAD_APPENDED]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_issue)
          head_state[b][HEAD_ISSUED]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.hold)
          head_state[b][HEAD_HOLD]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_to_conflict)
          head_state[b][HEAD_CONFLICT_FULL]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_issue
                 || refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.scrub_issue)
          head_state[b][HEAD_CONFLICT_HEAD]++;
        else if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.slot_free)
          head_state[b][HEAD_RECORD_PORT]++;
        else if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_credit_ok)
          head_state[b][HEAD_CREDITS]++;
        else
          head_state[b][HEAD_OTHER]++;

        // A command of the youngest entry's fingerprint and opcode that finds
        // the entry at four members opens a new entry
        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_append
            && refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.last_members == 3'd4
            && refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.last_fingerprint
               == refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.probe_fingerprint
            && refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.last_opcode
               == refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.probe_opcode)
          full_group_append[b]++;

        // Updates of the hot fingerprint issued alone and as group members
        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_issue
            && refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.queue_word.fingerprint == hot_fingerprint)
          hot_alone[b]++;
        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_issue
            && refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_head.fingerprint == hot_fingerprint) begin
          hot_groups[b]++;
          hot_grouped[b] += refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_head.members;
        end

        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_issue)
          groups[b][refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_head.members]++;
        else if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.conflict_valid) begin
          if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_blocked)
            conflict_wait[b][WAIT_BUCKET]++;
          else if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.slot_free)
            conflict_wait[b][WAIT_RECORD_PORT]++;
          else if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_credit_ok)
            conflict_wait[b][WAIT_CREDITS]++;
          else if (!refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.head_lanes_ok)
            conflict_wait[b][WAIT_LANES]++;
          else
            conflict_wait[b][WAIT_OTHER]++;
        end

        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.scrub_issue)
          scrubs[b]++;
        if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.issue_next) begin
          if (refcount_tracker_tb.dut.gen_bank[b].u_bank.u_issue.stage_next.group.opcode == OP_LOOKUP)
            lookups_issued[b]++;
          else
            updates_issued[b]++;
        end
        if (longint'(refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.count) > conflict_peak[b])
          conflict_peak[b] = longint'(refcount_tracker_tb.dut.gen_bank[b].u_bank.u_conflict_queue.count);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic void clear_counters();
    cycles = 0;
    ready_low = '{0, 0};
    foreach (short_of_credit[b, p])
      short_of_credit[b][p] = 0;
    foreach (head_state[b, s])
      head_state[b][s] = 0;
    foreach (conflict_wait[b, s])
      conflict_wait[b][s] = 0;
    foreach (groups[b, m])
      groups[b][m] = 0;
    foreach (scrubs[b]) begin
      scrubs[b] = 0;
      updates_issued[b] = 0;
      lookups_issued[b] = 0;
      conflict_peak[b] = 0;
      full_group_append[b] = 0;
      hot_alone[b] = 0;
      hot_grouped[b] = 0;
      hot_groups[b] = 0;
    end
  endfunction

  function automatic void report();
    if (refcount_tracker_tb.banks != BANKS)
      $display("stall: counters cover %0d banks, the design has %0d", BANKS, refcount_tracker_tb.banks);
    $display("stall: %0d cycles, cmd0_ready low %0d, cmd1_ready low %0d", cycles, ready_low[0], ready_low[1]);
    $display("stall: bank  short0  short1   empty  issued  append combine  record  c.head  c.full credits    hold   other");
    for (int b = 0; b < BANKS; b++)
      $display("stall: %4d %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d %7d", b,
               short_of_credit[b][0], short_of_credit[b][1],
               head_state[b][HEAD_EMPTY], head_state[b][HEAD_ISSUED], head_state[b][HEAD_APPENDED],
               head_state[b][HEAD_COMBINED], head_state[b][HEAD_RECORD_PORT], head_state[b][HEAD_CONFLICT_HEAD],
               head_state[b][HEAD_CONFLICT_FULL], head_state[b][HEAD_CREDITS], head_state[b][HEAD_HOLD],
               head_state[b][HEAD_OTHER]);
    $display("stall: bank updates lookups  scrubs groups1 groups2 groups3 groups4 at-four  w.bucket w.record w.credit w.lanes  peak hot.alone hot.groups hot.grouped");
    for (int b = 0; b < BANKS; b++)
      $display("stall: %4d %7d %7d %7d %7d %7d %7d %7d %7d %9d %8d %8d %7d %5d %9d %10d %11d", b,
               updates_issued[b], lookups_issued[b], scrubs[b],
               groups[b][1], groups[b][2], groups[b][3], groups[b][4], full_group_append[b],
               conflict_wait[b][WAIT_BUCKET], conflict_wait[b][WAIT_RECORD_PORT],
               conflict_wait[b][WAIT_CREDITS], conflict_wait[b][WAIT_LANES], conflict_peak[b],
               hot_alone[b], hot_groups[b], hot_grouped[b]);
  endfunction

endmodule

bind refcount_tracker_tb bank_stall_monitor u_bank_stall_monitor (
  .clock           (core_clk),
  .window          (rate_window),
  .hot_fingerprint (hot_fingerprint)
);
