// ----------------------------------------------------------------------------
// refcount_tracker_tb.sv    Self-checking testbench of the tracker
// ----------------------------------------------------------------------------

module refcount_tracker_tb;

  import refcount_pkg::*;
  import refcount_model_pkg::*;
  import refcount_scoreboard_pkg::*;

  localparam real SAMPLE_NS      = 0.05;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RESET_NS       = 10.0;
  localparam int  ERROR_LIMIT    = 25;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_ENABLE        = 12'h004;
  localparam logic [11:0] REG_CLEAR         = 12'h008;
  localparam logic [11:0] REG_INJECT        = 12'h00C;
  localparam logic [11:0] REG_CORRECTED     = 12'h010;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_TAG_ERRORS    = 12'h018;

  localparam logic [31:0] INJECT_FIELDS = 32'h0000_7F76;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  // Traffic kinds of the stream generator
  localparam int STREAM_OFF        = 0;
  localparam int STREAM_WORKLOAD   = 1;
  localparam int STREAM_HOTSPOT    = 2;
  localparam int STREAM_SATURATION = 3;
  localparam int STREAM_RANDOM     = 4;
  localparam int STREAM_LOOKUP     = 5;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real  core_period_ns = 0.8333;
  logic core_clk       = 1'b0;
  logic hclk           = 1'b0;
  logic core_rst_n     = 1'b1;
  logic hresetn        = 1'b1;

  // +core_period_ns overrides +period_ns, which the sign-off command always
  // appends, so that one run can slow the core against hclk
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns))
      if (!$value$plusargs("period_ns=%f", core_period_ns))
        core_period_ns = 0.8333;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  logic                        cmd0_valid = 1'b0;
  logic                        cmd0_ready;
  logic [3:0]                  cmd0_opcode = '0;
  logic [FINGERPRINT_BITS-1:0] cmd0_fingerprint = '0;
  logic [EXTENT_BITS-1:0]      cmd0_extent = '0;
  logic [TAG_BITS-1:0]         cmd0_tag = '0;
  logic                        cmd1_valid = 1'b0;
  logic                        cmd1_ready;
  logic [3:0]                  cmd1_opcode = '0;
  logic [FINGERPRINT_BITS-1:0] cmd1_fingerprint = '0;
  logic [EXTENT_BITS-1:0]      cmd1_extent = '0;
  logic [TAG_BITS-1:0]         cmd1_tag = '0;
  logic                        rsp0_valid;
  logic                        rsp0_ready = 1'b1;
  logic [TAG_BITS-1:0]         rsp0_tag;
  logic [3:0]                  rsp0_status;
  logic [EXTENT_BITS-1:0]      rsp0_extent;
  logic [COUNT_BITS-1:0]       rsp0_count;
  logic                        rsp1_valid;
  logic                        rsp1_ready = 1'b1;
  logic [TAG_BITS-1:0]         rsp1_tag;
  logic [3:0]                  rsp1_status;
  logic [EXTENT_BITS-1:0]      rsp1_extent;
  logic [COUNT_BITS-1:0]       rsp1_count;
  logic                        free_valid;
  logic                        free_ready = 1'b1;
  logic [EXTENT_BITS-1:0]      free_extent;
  logic [TAG_BITS-1:0]         free_tag;
  logic                        ahb_hsel;
  logic [11:0]                 ahb_haddr;
  logic [1:0]                  ahb_htrans;
  logic                        ahb_hwrite;
  logic [2:0]                  ahb_hsize;
  logic [31:0]                 ahb_hwdata;
  logic                        ahb_hready;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;
  logic [31:0]                 ahb_hrdata;
  logic                        scan_en = 1'b0;
  logic [8:0]                  scan_in = '0;
  logic [8:0]                  scan_out;

  refcount_tracker dut (.*);

  ahb_master #(
    .SAMPLE_NS (SAMPLE_NS)
  ) u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  refcount_model      model = new(6);
  refcount_scoreboard board = new(model, 1 << TAG_BITS);

  string  test_name = "workload";
  int     seed = 1;
  int     banks = 6;
  int     tag_pool_size = 1 << TAG_BITS;
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint age_limit = 4000;
  bit     monitor_on = 1'b0;
  bit     rate_window = 1'b0;
  int     core_reset_epoch = 0;
  int     sampled_epoch = 0;
  int     local_errors = 0;

  // Pseudo-random source, independent of the simulator's own
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string text);
    local_errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return local_errors + board.errors + u_ahb.protocol_errors;
  endfunction

  // ==========================================================================
  // Command ports
  // ==========================================================================

  // A slot with fixed_tag set keeps the tag in its word instead of drawing one
  typedef struct packed {
    logic     valid;
    logic     fixed_tag;
    command_t word;
  } slot_t;

  slot_t    port_queue [2][$];
  bit       presenting [2];
  bit       accepted_last [2];
  command_t presented [2];
  int       stream_mode = STREAM_OFF;
  int       stream_valid_percent = 100;
  int       withdraw_percent = 0;
  int       rsp_ready_percent [2];
  int       free_ready_percent = 100;
  longint   accepted_on_port [2];
  longint   last_accept_cycle = 0;

  // Cycle at which each port's command was first offered, and the longest
  // wait from offer to acceptance since a case last cleared it
  longint   offered_at [2];
  longint   longest_accept_wait [2];

  // Sampled just after the falling edge, for the next rising edge
  logic      sampled_ready [2];
  logic      sampled_rsp_valid [2];
  response_t sampled_rsp [2];
  logic      sampled_free_valid;
  free_t     sampled_free;

  // Offers seen by the handshake checks: edges at which an output port was
  // valid and not ready, in the order response 0, response 1, free
  longint    offers_held [3];

  // First offer of each response and free command, by tag. A FREED response
  // makes its free command due from the edge at which it is first offered.
  bit        response_offered [int];
  bit        free_offered [int];
  longint    freeing_accepted_at [int];
  longint    free_due [int];
  longint    longest_response_offer = 0;
  longint    longest_free_offer = 0;

  // First-offer latencies of the commands of chosen fingerprints
  bit        latency_watched [logic [FINGERPRINT_BITS-1:0]];
  longint    watched_latencies [$];

  // Register state seen by the bench
  logic [31:0] enable_value = 32'h7;
  logic [31:0] inject_fields = '0;
  bit          enable_write_busy = 1'b0;
  longint      enable_written_at = 0;
  bit          clear_pending = 1'b0;
  longint      clear_written_at = 0;
  int          clears_applied = 0;

  initial begin
    rsp_ready_percent[0] = 100;
    rsp_ready_percent[1] = 100;
    presenting[0] = 0;
    presenting[1] = 0;
    foreach (offers_held[i])
      offers_held[i] = 0;
    accepted_last[0] = 0;
    accepted_last[1] = 0;
    accepted_on_port[0] = 0;
    accepted_on_port[1] = 0;
    offered_at[0] = 0;
    offered_at[1] = 0;
    longest_accept_wait[0] = 0;
    longest_accept_wait[1] = 0;
  end

  function automatic void drive_port(int port, logic valid, command_t word);
    if (port == 0) begin
      cmd0_valid       = valid;
      cmd0_opcode      = word.opcode;
      cmd0_fingerprint = word.fingerprint;
      cmd0_extent      = word.extent;
      cmd0_tag         = word.tag;
    end else begin
      cmd1_valid       = valid;
      cmd1_opcode      = word.opcode;
      cmd1_fingerprint = word.fingerprint;
      cmd1_extent      = word.extent;
      cmd1_tag         = word.tag;
    end
  endfunction

  function automatic command_t noise_word();
    command_t word;
    word = {random32(), random32(), random32(), random32(), random32(), random32()};
    return word;
  endfunction

  // Takes one given tag out of the pool, or gives -1 while it is in use
  function automatic int take_chosen_tag(int tag);
    if (board.tag_busy[tag])
      return -1;
    foreach (board.tag_pool[i])
      if (board.tag_pool[i] == tag) begin
        board.tag_pool.delete(i);
        board.tag_busy[tag] = 1;
        return tag;
      end
    return -1;
  endfunction

  // Idle ports carry noise, so that a design reading them without valid fails
  function automatic void drive_core_inputs();
    slot_t slot;
    int    tag;
    for (int p = 0; p < 2; p++) begin
      // A command not yet accepted may be withdrawn, and its tag returns
      if (presenting[p] && !accepted_last[p] && chance(withdraw_percent)) begin
        board.release_tag(int'(presented[p].tag));
        presenting[p] = 0;
      end
      if (!(presenting[p] && !accepted_last[p])) begin
        presenting[p] = 0;
        if (port_queue[p].size() == 0 && stream_mode != STREAM_OFF)
          port_queue[p].push_back(stream_slot(p));
        if (port_queue[p].size() > 0) begin
          slot = port_queue[p][0];
          if (!slot.valid) begin
            void'(port_queue[p].pop_front());
          end else begin
            tag = slot.fixed_tag ? take_chosen_tag(int'(slot.word.tag)) : board.take_tag();
            if (tag >= 0) begin
              void'(port_queue[p].pop_front());
              presented[p]     = slot.word;
              presented[p].tag = tag[TAG_BITS-1:0];
              presenting[p]    = 1;
              offered_at[p]    = cycle;
            end
          end
        end
      end
      accepted_last[p] = 0;
      drive_port(p, presenting[p], presenting[p] ? presented[p] : noise_word());
    end
    rsp0_ready = chance(rsp_ready_percent[0]);
    rsp1_ready = chance(rsp_ready_percent[1]);
    free_ready = chance(free_ready_percent);
  endfunction

  function automatic void sample_core_outputs();
    sampled_ready[0]     = cmd0_ready;
    sampled_ready[1]     = cmd1_ready;
    sampled_rsp_valid[0] = rsp0_valid;
    sampled_rsp_valid[1] = rsp1_valid;
    sampled_rsp[0]       = {rsp0_tag, rsp0_status, rsp0_extent, rsp0_count};
    sampled_rsp[1]       = {rsp1_tag, rsp1_status, rsp1_extent, rsp1_count};
    sampled_free_valid   = free_valid;
    sampled_free         = {free_extent, free_tag};
    sampled_epoch        = core_reset_epoch;
    if (monitor_on && !core_rst_n && (cmd0_ready || cmd1_ready || rsp0_valid || rsp1_valid || free_valid))
      fail("a handshake output is high while core_rst_n is asserted");
  endfunction

  function automatic void note_response_offer(response_t word);
    int tag;
    tag = int'(word.tag);
    if (!response_offered.exists(tag) && board.accepted_at.exists(tag)) begin
      response_offered[tag] = 1;
      if (cycle - board.accepted_at[tag] > longest_response_offer)
        longest_response_offer = cycle - board.accepted_at[tag];
      if (latency_watched.exists(board.issued[tag].fingerprint))
        watched_latencies.push_back(cycle - board.accepted_at[tag]);
    end
    if (word.status == ST_FREED && board.tag_free_owed[tag] && !free_due.exists(tag))
      free_due[tag] = cycle;
  endfunction

  function automatic void note_free_offer(free_t word);
    int tag;
    tag = int'(word.tag);
    if (!free_offered.exists(tag) && freeing_accepted_at.exists(tag)) begin
      free_offered[tag] = 1;
      if (cycle - freeing_accepted_at[tag] > longest_free_offer)
        longest_free_offer = cycle - freeing_accepted_at[tag];
    end
  endfunction

  // From the edge at which a FREED response is first offered, free_valid
  // must stay high until that free command is taken. A free port that
  // waits for free_ready before offering fails here.
  function automatic void check_free_due();
    if (sampled_free_valid || free_due.num() == 0)
      return;
    foreach (free_due[t])
      fail($sformatf("free_valid low with the free command of tag %03h not taken, though its FREED response was offered at cycle %0d",
                     t, free_due[t]));
    free_due.delete();
  endfunction

  function automatic void forget_offers();
    response_offered.delete();
    free_offered.delete();
    freeing_accepted_at.delete();
    free_due.delete();
  endfunction

  function automatic void commit_core_edge();
    bit rsp_ready_now [2];
    if (!monitor_on || !core_rst_n || sampled_epoch != core_reset_epoch)
      return;
    rsp_ready_now[0] = rsp0_ready;
    rsp_ready_now[1] = rsp1_ready;

    // Acceptance, port 0 first
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && sampled_ready[p]) begin
        if (!enable_write_busy && !enable_value[p] && cycle - enable_written_at > 2)
          fail($sformatf("port %0d accepted a command while its enable is 0", p));
        if (clear_pending) begin
          if (cycle - clear_written_at < 240)
            fail($sformatf("command accepted %0d cycles after the clear was written", cycle - clear_written_at));
          model.clear();
          clear_pending = 0;
          clears_applied++;
        end
        board.accept(p, presented[p], cycle);
        if (board.tag_free_owed[presented[p].tag])
          freeing_accepted_at[int'(presented[p].tag)] = cycle;
        accepted_last[p] = 1;
        accepted_on_port[p]++;
        last_accept_cycle = cycle;
        if (cycle - offered_at[p] > longest_accept_wait[p])
          longest_accept_wait[p] = cycle - offered_at[p];
      end
    end

    // Responses and free commands. Holding them until taken is checked by
    // the handshake assertions.
    for (int p = 0; p < 2; p++) begin
      if (sampled_rsp_valid[p]) begin
        note_response_offer(sampled_rsp[p]);
        if (rsp_ready_now[p]) begin
          response_offered.delete(int'(sampled_rsp[p].tag));
          board.response(p, sampled_rsp[p], cycle);
        end else begin
          offers_held[p]++;
        end
      end
    end
    if (sampled_free_valid) begin
      note_free_offer(sampled_free);
      if (free_ready) begin
        free_offered.delete(int'(sampled_free.tag));
        free_due.delete(int'(sampled_free.tag));
        freeing_accepted_at.delete(int'(sampled_free.tag));
        board.free_taken(sampled_free, cycle);
      end else begin
        offers_held[2]++;
      end
    end
    check_free_due();
  endfunction

  // Turns every ready input and command valid over for SAMPLE_NS after the
  // sample, and back before the rising edge. No output may follow, because
  // an output valid or its data must not depend on its ready in the same
  // cycle, nor cmdN_ready on the command offered.
  task automatic probe_outputs();
    logic     ready_driven [3];
    logic     valid_driven [2];
    command_t word_driven [2];
    ready_driven = '{rsp0_ready, rsp1_ready, free_ready};
    valid_driven = '{cmd0_valid, cmd1_valid};
    word_driven  = '{{cmd0_opcode, cmd0_fingerprint, cmd0_extent, cmd0_tag},
                     {cmd1_opcode, cmd1_fingerprint, cmd1_extent, cmd1_tag}};
    rsp0_ready = !ready_driven[0];
    rsp1_ready = !ready_driven[1];
    free_ready = !ready_driven[2];
    drive_port(0, !valid_driven[0], ~word_driven[0]);
    drive_port(1, !valid_driven[1], ~word_driven[1]);
    #(SAMPLE_NS);

    if (monitor_on && core_rst_n && sampled_epoch == core_reset_epoch) begin
      rsp0_valid_probe: assert (rsp0_valid === sampled_rsp_valid[0]
                                && {rsp0_tag, rsp0_status, rsp0_extent, rsp0_count} === sampled_rsp[0])
        else fail($sformatf("rsp0_valid or its data followed rsp0_ready (valid %b, ready %b)",
                            sampled_rsp_valid[0], ready_driven[0]));
      rsp1_valid_probe: assert (rsp1_valid === sampled_rsp_valid[1]
                                && {rsp1_tag, rsp1_status, rsp1_extent, rsp1_count} === sampled_rsp[1])
        else fail($sformatf("rsp1_valid or its data followed rsp1_ready (valid %b, ready %b)",
                            sampled_rsp_valid[1], ready_driven[1]));
      free_valid_probe: assert (free_valid === sampled_free_valid && {free_extent, free_tag} === sampled_free)
        else fail($sformatf("free_valid or its data followed free_ready (valid %b, ready %b)",
                            sampled_free_valid, ready_driven[2]));
      cmd0_ready_probe: assert (cmd0_ready === sampled_ready[0])
        else fail($sformatf("cmd0_ready followed cmd0_valid or the command (ready %b, valid %b)",
                            sampled_ready[0], valid_driven[0]));
      cmd1_ready_probe: assert (cmd1_ready === sampled_ready[1])
        else fail($sformatf("cmd1_ready followed cmd1_valid or the command (ready %b, valid %b)",
                            sampled_ready[1], valid_driven[1]));
    end

    rsp0_ready = ready_driven[0];
    rsp1_ready = ready_driven[1];
    free_ready = ready_driven[2];
    drive_port(0, valid_driven[0], word_driven[0]);
    drive_port(1, valid_driven[1], word_driven[1]);
  endtask

  initial begin : core_side
    forever begin
      @(negedge core_clk);
      drive_core_inputs();
      #(SAMPLE_NS);
      sample_core_outputs();
      // The workload run is the activity source of the power figure: its
      // inputs toggle only as the traffic does. The probe's two flips a
      // cycle on every input would count as traffic there (2.5 toggles a
      // cycle instead of 0.5), so the other ten runs carry the probe.
      if (test_name != "workload")
        probe_outputs();
      @(posedge core_clk);
      cycle++;
      commit_core_edge();
    end
  end

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  // An offer not taken at an edge must still stand, with the same data, at
  // the next edge, unless a core reset intervenes
  property offer_held(logic valid, logic ready);
    @(posedge core_clk) disable iff (!monitor_on || !core_rst_n)
      valid && !ready |=> valid;
  endproperty

  property offer_stable(logic valid, logic ready, logic [71:0] word);
    @(posedge core_clk) disable iff (!monitor_on || !core_rst_n)
      valid && !ready |=> $stable(word);
  endproperty

  rsp0_held: assert property (offer_held(rsp0_valid, rsp0_ready))
    else fail("rsp0_valid fell before its response was taken");
  rsp0_stable: assert property (offer_stable(rsp0_valid, rsp0_ready, {rsp0_tag, rsp0_status, rsp0_extent, rsp0_count}))
    else fail($sformatf("response port 0 changed its word before it was taken (now tag %03h)", rsp0_tag));
  rsp1_held: assert property (offer_held(rsp1_valid, rsp1_ready))
    else fail("rsp1_valid fell before its response was taken");
  rsp1_stable: assert property (offer_stable(rsp1_valid, rsp1_ready, {rsp1_tag, rsp1_status, rsp1_extent, rsp1_count}))
    else fail($sformatf("response port 1 changed its word before it was taken (now tag %03h)", rsp1_tag));
  free_held: assert property (offer_held(free_valid, free_ready))
    else fail("free_valid fell before its free command was taken");
  free_stable: assert property (offer_stable(free_valid, free_ready, {24'h0, free_extent, free_tag}))
    else fail($sformatf("free port changed its word before it was taken (now tag %03h)", free_tag));

  // A run that relies on the assertions above must have held every port
  function automatic void check_offers_held();
    string names [3] = '{"response port 0", "response port 1", "free port"};
    foreach (offers_held[i])
      if (offers_held[i] == 0)
        fail($sformatf("%s was never valid while not ready, so its hold checks did not act", names[i]));
  endfunction

  // AHB slave idle during its reset
  initial begin : ahb_reset_check
    forever begin
      @(negedge hclk);
      #(SAMPLE_NS);
      if (monitor_on && !hresetn && (ahb_hresp || !ahb_hreadyout))
        fail("AHB slave not idle (hreadyout high, hresp low) while hresetn is asserted");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      repeat (256) @(posedge core_clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        end_run();
      end
      if (board.oldest(cycle) > age_limit) begin
        fail($sformatf("watchdog: a command or free command has waited over %0d cycles", age_limit));
        end_run();
      end
      if (total_errors() > ERROR_LIMIT)
        end_run();
    end
  end

  // ==========================================================================
  // Fingerprints and traffic
  // ==========================================================================

  logic [FINGERPRINT_BITS-1:0] hot_set [$];
  logic [FINGERPRINT_BITS-1:0] random_set [$];
  logic [FINGERPRINT_BITS-1:0] hot_fingerprint = '0;
  int                          bucket_fill [8][256];

  function automatic logic [FINGERPRINT_BITS-1:0] make_fingerprint(int bank, int bucket);
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    int choices;
    fingerprint = {random32(), random32(), random32(), random32()};
    choices = (4095 - bank) / banks + 1;
    fingerprint[127:BANK_SELECT_LSB] = 12'(bank + banks * below(choices));
    fingerprint[BUCKET_BITS-1:0]     = 8'(bucket);
    return fingerprint;
  endfunction

  // Up to per_bucket fingerprints in any bucket, spread over all banks
  function automatic void make_hot_set(int size, int per_bucket);
    int bank;
    int bucket;
    hot_set.delete();
    foreach (bucket_fill[b, i])
      bucket_fill[b][i] = 0;
    while (hot_set.size() < size) begin
      bank   = below(banks);
      bucket = below(256);
      if (bucket_fill[bank][bucket] < per_bucket) begin
        bucket_fill[bank][bucket]++;
        hot_set.push_back(make_fingerprint(bank, bucket));
      end
    end
  endfunction

  function automatic slot_t make_slot(logic [3:0] opcode, logic [FINGERPRINT_BITS-1:0] fingerprint);
    slot_t slot;
    slot.valid              = 1;
    slot.fixed_tag          = 0;
    slot.word.opcode        = opcode;
    slot.word.fingerprint   = fingerprint;
    slot.word.extent        = {random32(), random32()};
    slot.word.tag           = '0;
    return slot;
  endfunction

  function automatic logic [3:0] update_opcode();
    int pick;
    pick = below(100);
    if (pick < 45)
      return OP_INSERT;
    if (pick < 75)
      return OP_INCREMENT;
    return OP_DECREMENT;
  endfunction

  function automatic logic [3:0] any_opcode();
    int pick;
    pick = below(100);
    if (pick < 25)
      return OP_LOOKUP;
    if (pick < 55)
      return OP_INSERT;
    if (pick < 70)
      return OP_INCREMENT;
    if (pick < 95)
      return OP_DECREMENT;
    pick = below(12);
    return pick == 0 ? 4'd0 : 4'(pick + 4);
  endfunction

  function automatic slot_t stream_slot(int port);
    slot_t slot;
    slot = '0;
    case (stream_mode)
      STREAM_WORKLOAD:
        slot = make_slot(update_opcode(), hot_set[below(hot_set.size())]);
      STREAM_HOTSPOT:
        if (chance(30))
          slot = make_slot(OP_INCREMENT, hot_fingerprint);
        else
          slot = make_slot(update_opcode(), hot_set[below(hot_set.size())]);
      STREAM_SATURATION:
        slot = make_slot(port == 0 ? OP_INCREMENT : (chance(50) ? OP_INSERT : OP_INCREMENT), hot_fingerprint);
      STREAM_RANDOM:
        if (chance(stream_valid_percent))
          slot = make_slot(any_opcode(), random_set[below(random_set.size())]);
      STREAM_LOOKUP:
        slot = make_slot(OP_LOOKUP, hot_set[below(hot_set.size())]);
      default:
        slot = '0;
    endcase
    return slot;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  function automatic void send(int port, logic [3:0] opcode, logic [FINGERPRINT_BITS-1:0] fingerprint);
    port_queue[port].push_back(make_slot(opcode, fingerprint));
  endfunction

  function automatic void send_tagged(int port, logic [3:0] opcode, logic [FINGERPRINT_BITS-1:0] fingerprint,
                                      logic [TAG_BITS-1:0] tag);
    slot_t slot;
    slot = make_slot(opcode, fingerprint);
    slot.fixed_tag = 1;
    slot.word.tag  = tag;
    port_queue[port].push_back(slot);
  endfunction

  function automatic void idle(int port, int count);
    repeat (count)
      port_queue[port].push_back('0);
  endfunction

  // Pads the shorter queue so that the next slots of both ports start together
  function automatic void align();
    while (port_queue[0].size() < port_queue[1].size())
      port_queue[0].push_back('0);
    while (port_queue[1].size() < port_queue[0].size())
      port_queue[1].push_back('0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic bit ports_empty();
    for (int p = 0; p < 2; p++)
      if (port_queue[p].size() != 0 || (presenting[p] && !accepted_last[p]))
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (!ports_empty() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ports_empty())
      fail($sformatf("commands still waiting for ready after %0d cycles", limit));
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (board.outstanding() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (board.outstanding() != 0)
      fail($sformatf("%0d responses or free commands still owed after %0d cycles", board.outstanding(), limit));
  endtask

  task automatic stream(int mode, int cycles);
    stream_mode = mode;
    wait_cycles(cycles);
    stream_mode = STREAM_OFF;
    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
  endtask

  function automatic void set_backpressure(int response_percent, int free_percent);
    rsp_ready_percent[0] = response_percent;
    rsp_ready_percent[1] = response_percent;
    free_ready_percent   = free_percent;
  endfunction

  // Lookups of a list, spread over both ports
  task automatic look_up_all(logic [FINGERPRINT_BITS-1:0] list [$]);
    foreach (list[i])
      send(i % 2, OP_LOOKUP, list[i]);
    wait_quiet();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic logic [31:0] expected_register(logic [11:0] address, output bit known);
    known = 1;
    case (address)
      REG_ID:            return {8'h52, 8'(banks), 16'h0100};
      REG_ENABLE:        return enable_value;
      REG_CLEAR:         begin known = !clear_pending; return 32'h0; end
      REG_INJECT:        return inject_fields | 32'(model.inject_armed);
      REG_CORRECTED:     return model.corrected;
      REG_UNCORRECTABLE: return model.uncorrectable;
      REG_TAG_ERRORS:    return model.tag_errors;
      default:           begin known = 0; return 32'h0; end
    endcase
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_ENABLE: begin
        enable_value       = data & 32'h7;
        model.scrub_enable = data[2];
        enable_written_at  = cycle;
      end
      REG_CLEAR:
        if (data[0]) begin
          clear_pending    = 1;
          clear_written_at = cycle;
        end
      REG_INJECT: begin
        inject_fields = data & INJECT_FIELDS;
        if (data[0])
          model.arm(data[1], data[2], int'(data[6:4]), int'(data[14:8]));
        else
          model.disarm();
      end
      REG_CORRECTED:     model.corrected = 0;
      REG_UNCORRECTABLE: model.uncorrectable = 0;
      REG_TAG_ERRORS:    model.tag_errors = 0;
      default: ;
    endcase
  endfunction

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                            output logic [31:0] read_data, output int result);
    if (write && address == REG_ENABLE)
      enable_write_busy = 1;
    u_ahb.access(write, address, data, size, read_data, result);
    if (write && result == AHB_OKAY)
      register_written(address, data);
    if (write && address == REG_ENABLE)
      enable_write_busy = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int result;
    reg_access(1, address, data, SIZE_WORD, unused, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of %08h to register %03h answered %0d", data, address, result));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int result;
    reg_access(0, address, 32'h0, SIZE_WORD, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of register %03h answered %0d", address, result));
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] wanted;
    bit known;
    reg_read(address, data);
    wanted = expected_register(address, known);
    if (known && data !== wanted)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, wanted));
  endtask

  task automatic check_counters();
    reg_check(REG_CORRECTED);
    reg_check(REG_UNCORRECTABLE);
    reg_check(REG_TAG_ERRORS);
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    logic [31:0] unused;
    int result;
    u_ahb.access(write, address, data, size, unused, result);
    if (result != AHB_ERROR)
      fail($sformatf("%s of %03h with size %0d answered %0d, expected ERROR",
                     write ? "write" : "read", address, size, result));
  endtask

  // Waits for the clear started by a write of CLEAR to end
  task automatic wait_clear_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      wait_cycles(40);
      reg_read(REG_CLEAR, data);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0])
      fail("CLEAR still reads 1 after 4,000 cycles");
    if (clear_pending) begin
      model.clear();
      clear_pending = 0;
      clears_applied++;
    end
  endtask

  // Arms an injection with the bank quiet, and checks that it reads armed
  task automatic arm_injection(bit record, bit double_bit, int bank, int bit_index);
    logic [31:0] word;
    wait_quiet();
    word = 32'(bit_index) << 8 | 32'(bank) << 4 | 32'(double_bit) << 2 | 32'(record) << 1 | 32'h1;
    reg_write(REG_INJECT, word);
    reg_check(REG_INJECT);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_asserted();
    core_reset_epoch++;
    for (int p = 0; p < 2; p++) begin
      port_queue[p].delete();
      presenting[p] = 0;
      accepted_last[p] = 0;
    end
    board.core_reset(tag_pool_size);
    forget_offers();
    enable_value  = 32'h7;
    inject_fields = '0;
    clear_pending = 0;
  endfunction

  task automatic check_handshakes_low(string reset_name);
    #(SAMPLE_NS);
    if (cmd0_ready || cmd1_ready || rsp0_valid || rsp1_valid || free_valid)
      fail($sformatf("a handshake output is still high %0.2f ns after %s was asserted", SAMPLE_NS, reset_name));
  endtask

  // Asserts the chosen resets together for length_ns
  task automatic pulse_resets(bit core, bit host, real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_asserted();
    end
    if (host)
      hresetn = 1'b0;
    if (core)
      check_handshakes_low("core_rst_n");
    #(length_ns - (core ? SAMPLE_NS : 0.0));
    if (core)
      core_rst_n = 1'b1;
    if (host)
      hresetn = 1'b1;
  endtask

  // Cycles from release until the first command is accepted
  task automatic wait_ready_after_reset(int least);
    longint released;
    released = cycle;
    while (!(cmd0_ready && cmd1_ready) && cycle - released < 3000)
      @(posedge core_clk);
    // Nothing more can be tested, and waiting for the watchdog would take
    // longer than the sign-off command allows a run
    if (!(cmd0_ready && cmd1_ready)) begin
      fail("command ports not ready 3,000 cycles after core reset");
      end_run();
    end else if (cycle - released > 300)
      fail($sformatf("command ports ready %0d cycles after core reset, later than 300", cycle - released));
    else if (cycle - released < least)
      fail($sformatf("command ports ready %0d cycles after core reset, before a full table clear", cycle - released));
  endtask

  task automatic initial_reset();
    #1.0;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #(2.0 * RESET_NS);
    monitor_on = 1'b1;
    hresetn    = 1'b1;
    #(1.3);
    core_rst_n = 1'b1;
    wait_ready_after_reset(256);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic end_run();
    board.final_check();
    $display("SUMMARY test %s: %0d cycles, %0d accepted, %0d answered, %0d freed, longest wait %0d, %0d clears",
             test_name, cycle, board.accepted, board.answered, board.freed, board.longest_wait, clears_applied);
    $display("SUMMARY offers held: response port 0 %0d, response port 1 %0d, free port %0d",
             offers_held[0], offers_held[1], offers_held[2]);
    $display("SUMMARY status HIT %0d INSERTED %0d MISS %0d FULL %0d FREED %0d PINNED %0d DATA_ERROR %0d ILLEGAL %0d",
             board.status_seen[0], board.status_seen[1], board.status_seen[2], board.status_seen[3],
             board.status_seen[4], board.status_seen[5], board.status_seen[6], board.status_seen[7]);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", total_errors());
    $finish;
  endtask

  task automatic finish_run();
    stream_mode = STREAM_OFF;
    set_backpressure(100, 100);
    wait_quiet();
    wait_cycles(64);
    check_counters();
    reg_check(REG_ENABLE);
    reg_check(REG_INJECT);
    end_run();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint start_accepted;
    longint start_freed;
    longint start_cycle;
    int rate;
    make_hot_set(3072, 3);
    stream_mode = STREAM_WORKLOAD;
    wait_cycles(1000);
    start_accepted = board.accepted;
    start_freed    = board.freed;
    start_cycle    = cycle;
    rate_window    = 1'b1;
    wait_cycles(20000);
    rate_window    = 1'b0;
    rate = int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle));
    stream_mode = STREAM_OFF;
    $display("workload: %0d commands and %0d free commands in %0d cycles",
             board.accepted - start_accepted, board.freed - start_freed, cycle - start_cycle);
    $display("FIGURE commands_per_kcycle %0d", rate);
    if (board.freed - start_freed >= cycle - start_cycle)
      fail("workload freed one entry or more per cycle");
    if (rate < 1950)
      fail($sformatf("workload rate %0d commands per 1000 cycles, below 1950", rate));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic test_latency();
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    longint idle_latency;
    logic [3:0] opcodes [9];
    bit kept_place;
    int held_ports_passed;
    bit offered_in_bound;
    int waiting_passed;
    int other_takes;
    int turns_passed;
    string turn_takes;
    opcodes = '{OP_INSERT, OP_LOOKUP, OP_INSERT, OP_INCREMENT, OP_DECREMENT, OP_DECREMENT, OP_DECREMENT,
                OP_DECREMENT, 4'd9};

    // One command alone, each port, bank and outcome
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < banks; b++) begin
        fingerprint = make_fingerprint(b, below(256));
        foreach (opcodes[i]) begin
          send(p, opcodes[i], fingerprint);
          idle(p, 24);
          wait_quiet();
        end
        send(p, OP_LOOKUP, fingerprint);
        idle(p, 24);
        send(p, OP_INCREMENT, fingerprint);
        wait_quiet();
        wait_cycles(24);
      end

    // Both ports on one edge, different banks
    for (int first = 0; first < banks; first++)
      for (int second = 0; second < banks; second++)
        if (first != second) begin
          send(0, OP_INSERT, make_fingerprint(first, below(256)));
          send(1, OP_INSERT, make_fingerprint(second, below(256)));
          wait_quiet();
          wait_cycles(24);
        end

    idle_latency = board.longest_wait;

    // Every output port not ready: the offers must come at the same edges
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < banks; b++) begin
        logic [FINGERPRINT_BITS-1:0] freed;
        freed = make_fingerprint(b, below(256));
        send(p, OP_INSERT, freed);
        wait_quiet();
        set_backpressure(0, 0);
        send(p, OP_DECREMENT, freed);
        send(1 - p, OP_LOOKUP, make_fingerprint((b + 1) % banks, below(256)));
        wait_cycles(40);
        set_backpressure(100, 100);
        wait_quiet();
        wait_cycles(24);
      end

    $display("FIGURE idle_latency_cycles %0d", idle_latency);
    $display("latency: responses offered after at most %0d cycles and free commands after %0d, ready or not",
             longest_response_offer, longest_free_offer);
    if (idle_latency > 9)
      fail($sformatf("idle latency %0d cycles exceeds the bound of 9", idle_latency));
    if (longest_response_offer > 9 || longest_free_offer > 9)
      fail($sformatf("offers came %0d cycles (response) and %0d cycles (free command) after acceptance, beyond 9",
                     longest_response_offer, longest_free_offer));

    drain_case();
    idle_bank_case(0, 2000);
    idle_bank_case(banks - 1, 2000);

    // Lone command while both response ports are held
    for (int c = 0; c < 8; c++) begin
      held_ports_case((5 * c) % banks, c % 2 == 0 ? OP_LOOKUP : OP_INCREMENT, (c / 2) % 2,
                      2 + c % (banks - 2), 1 + (c / 2) % 3, kept_place);
      if (kept_place)
        held_ports_passed++;
    end
    $display("latency: %0d of 8 lone commands offered next on the port that took a response while both were held",
             held_ports_passed);

    // Waiting response beside prompt responses
    waiting_response_case(2, 3, 0, 0, 0, 0, offered_in_bound);
    if (offered_in_bound)
      waiting_passed++;
    waiting_response_case(5, 6, 0, 6, 3, 0, offered_in_bound);
    if (offered_in_bound)
      waiting_passed++;
    waiting_response_case(0, 10, 0, 10, 5, 0, offered_in_bound);
    if (offered_in_bound)
      waiting_passed++;
    waiting_response_case(3, 12, 0, 0, 0, 0, offered_in_bound);
    if (offered_in_bound)
      waiting_passed++;
    waiting_response_case(1, 4, 0, 4, 0, 1, offered_in_bound);
    if (offered_in_bound)
      waiting_passed++;
    $display("latency: %0d of 5 waiting responses offered within the bound beside prompt responses", waiting_passed);

    // Round-robin turn from a known position
    turns_passed = 0;
    turn_takes   = "";
    for (int b = 0; b < banks; b++) begin
      round_robin_turn_case(b, other_takes);
      if (other_takes >= 0 && other_takes <= banks / 2 + 1)
        turns_passed++;
      turn_takes = {turn_takes, $sformatf(" %0d", other_takes)};
    end
    $display("latency: %0d of %0d round-robin turns went to the waiting bank, after%s other takes (banks 0 to %0d)",
             turns_passed, banks, turn_takes, banks - 1);
  endtask

  // Distinct buckets of a bank whose four ways are all blank in the model
  function automatic void fresh_buckets(int bank, int count, ref int buckets [$]);
    int bucket;
    bit blank;
    buckets.delete();
    while (buckets.size() < count) begin
      bucket = below(256);
      blank  = 1;
      for (int w = 0; w < WAYS; w++)
        if (model.table_ways[bank][bucket][w] != '0)
          blank = 0;
      foreach (buckets[i])
        if (buckets[i] == bucket)
          blank = 0;
      if (blank)
        buckets.push_back(bucket);
    end
  endfunction

  // Seven inserts of different fingerprints to one bucket on consecutive
  // cycles: the first issues, and the rest are held and drain about one in
  // four cycles (four fit, three answer FULL). Updates of four idle buckets
  // of the bank follow, the first 8 to 15 cycles after the last insert and
  // the others 8 cycles apart, so that every phase of the drain is met. Each
  // must answer within 10 cycles (interface, section 7).
  task automatic drain_case();
    logic [FINGERPRINT_BITS-1:0] probes [4];
    logic [3:0]                  probe_opcodes [4];
    int                          buckets [$];
    longint                      accepts [$];
    longint                      worst_by_offset [8];
    string                       worst;
    int                          port;
    probe_opcodes = '{OP_INSERT, OP_INCREMENT, OP_DECREMENT, OP_INSERT};
    foreach (worst_by_offset[i])
      worst_by_offset[i] = 0;
    board.timed_limit = 10;

    for (int b = 0; b < banks; b++)
      for (int offset = 0; offset < 8; offset++) begin
        port = (b + offset) % 2;
        fresh_buckets(b, 5, buckets);
        foreach (probes[k])
          probes[k] = make_fingerprint(b, buckets[k + 1]);
        prepare(probes[1], 1);
        prepare(probes[2], 2);
        prepare(probes[3], 1);
        wait_quiet();

        board.timed.delete();
        foreach (probes[k])
          board.timed[probes[k]] = 1;
        board.timed_wait = 0;
        board.timed_case = $sformatf("bank %0d, port %0d, first update %0d cycles after the last of seven inserts to bucket %0d",
                                     b, port, 8 + offset, buckets[0]);
        board.accept_cycles.delete();
        for (int i = 0; i < 7; i++)
          send(port, OP_INSERT, make_fingerprint(b, buckets[0]));
        foreach (probes[k]) begin
          idle(port, k == 0 ? 7 + offset : 7);
          send(port, probe_opcodes[k], probes[k]);
        end
        wait_quiet();

        // The case holds only if the ports accepted on the planned edges
        accepts = board.accept_cycles;
        if (accepts.size() != 11 || accepts[6] - accepts[0] != 6 || accepts[7] - accepts[6] != 8 + offset
            || accepts[8] - accepts[7] != 8 || accepts[9] - accepts[8] != 8 || accepts[10] - accepts[9] != 8)
          fail($sformatf("drain case not accepted as planned (%s): %p", board.timed_case, accepts));
        if (board.timed_wait > worst_by_offset[offset])
          worst_by_offset[offset] = board.timed_wait;
      end

    board.timed.delete();
    board.timed_limit = 0;
    worst = "";
    foreach (worst_by_offset[offset])
      worst = {worst, $sformatf(" %0d", worst_by_offset[offset])};
    $display("latency: updates beside a draining bucket answered after at most%s cycles, first update 8 to 15 cycles after the inserts",
             worst);
  endtask

  // True while a command to the bank is queued, offered or unanswered
  function automatic bit bank_holds_command(int bank);
    foreach (board.issued[t])
      if (model.bank_of(board.issued[t].fingerprint) == bank)
        return 1;
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && model.bank_of(presented[p].fingerprint) == bank)
        return 1;
      foreach (port_queue[p][i])
        if (port_queue[p][i].valid && model.bank_of(port_queue[p][i].word.fingerprint) == bank)
          return 1;
    end
    return 0;
  endfunction

  // Every other bank holds two entries at a count of about 30, and both
  // ports offer increments and decrements of them in every cycle. Every 3 to
  // 15 cycles, while the idle bank holds no command, port 0 offers a lookup
  // or an increment of an entry there instead. Nothing else reaches that
  // bank and every ready is high, so each of its commands meets no
  // contention and must be offered at edge 8 (interface, section 7).
  task automatic idle_bank_case(int idle_bank, int cycles);
    logic [FINGERPRINT_BITS-1:0] busy [$];
    logic [FINGERPRINT_BITS-1:0] idle_entries [4];
    logic [FINGERPRINT_BITS-1:0] entry;
    logic [3:0]                  opcode;
    int                          buckets [$];
    int                          histogram [longint];
    int                          late;
    longint                      next_offer;
    longint                      stop;
    string                       text;

    for (int b = 0; b < banks; b++)
      if (b != idle_bank) begin
        fresh_buckets(b, 2, buckets);
        foreach (buckets[i])
          busy.push_back(make_fingerprint(b, buckets[i]));
      end
    fresh_buckets(idle_bank, 4, buckets);
    foreach (idle_entries[i])
      idle_entries[i] = make_fingerprint(idle_bank, buckets[i]);
    for (int n = 0; n < 30; n++)
      foreach (busy[i])
        send((n + i) % 2, OP_INSERT, busy[i]);
    foreach (idle_entries[i])
      send(i % 2, OP_INSERT, idle_entries[i]);
    wait_quiet();

    latency_watched.delete();
    watched_latencies.delete();
    foreach (idle_entries[i])
      latency_watched[idle_entries[i]] = 1;
    next_offer = cycle + 3 + below(13);
    stop       = cycle + cycles;
    while (cycle < stop) begin
      @(posedge core_clk);
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() != 0)
          continue;
        if (p == 0 && cycle >= next_offer && !bank_holds_command(idle_bank)) begin
          send(0, chance(50) ? OP_LOOKUP : OP_INCREMENT, idle_entries[below(4)]);
          next_offer = cycle + 3 + below(13);
        end else begin
          // Counts kept between about 24 and 36, so no entry is freed
          entry = busy[below(busy.size())];
          if (model.count_of(entry) < 24)
            opcode = OP_INCREMENT;
          else if (model.count_of(entry) > 36)
            opcode = OP_DECREMENT;
          else
            opcode = chance(50) ? OP_INCREMENT : OP_DECREMENT;
          send(p, opcode, entry);
        end
      end
    end
    wait_quiet();
    latency_watched.delete();

    late = 0;
    foreach (watched_latencies[i]) begin
      if (!histogram.exists(watched_latencies[i]))
        histogram[watched_latencies[i]] = 0;
      histogram[watched_latencies[i]]++;
      if (watched_latencies[i] > 8)
        late++;
    end
    text = "";
    foreach (histogram[edge_number])
      text = {text, $sformatf(", edge %0d: %0d", edge_number, histogram[edge_number])};
    $display("latency: %0d commands to idle bank %0d beside traffic in the other banks%s",
             watched_latencies.size(), idle_bank, text);
    if (watched_latencies.size() == 0)
      fail($sformatf("no command reached idle bank %0d", idle_bank));
    if (late > 0)
      fail($sformatf("%0d of %0d commands to idle bank %0d without contention offered after edge 8",
                     late, watched_latencies.size(), idle_bank));
  endtask

  // Next edge, after the monitor has committed it
  task automatic settle_edge();
    @(posedge core_clk);
    #(SAMPLE_NS);
  endtask

  // Both response ports are held and other banks' responses wait behind
  // them when a lone command reaches an idle bank. Once one port takes a
  // response at edge 9 or later, the response that this port offers next
  // must be the lone command's (interface, section 7). The other banks get
  // their commands in pairs on one edge, so that none of them is free of
  // contention itself.
  task automatic held_ports_case(int lone_bank, logic [3:0] opcode, int take_port, int waiting_banks, int pairs,
                                 output bit kept_place);
    logic [FINGERPRINT_BITS-1:0] entry;
    int                          buckets [$];
    int                          accepted_on_edge [longint];
    int                          bank_on_edge [longint];
    bit                          unpaired;
    int                          lone_tag;
    int                          next_tag;
    int                          waiting;
    int                          bank;
    longint                      accepted;
    longint                      take_edge;
    string                       text;

    fresh_buckets(lone_bank, 1, buckets);
    entry = make_fingerprint(lone_bank, buckets[0]);
    send(0, OP_INSERT, entry);
    wait_quiet();

    // Fill the response path
    set_backpressure(0, 100);
    for (int n = 0; n < waiting_banks; n++) begin
      bank = (lone_bank + 1 + n) % banks;
      for (int k = 0; k < pairs; k++) begin
        send(0, OP_LOOKUP, make_fingerprint(bank, below(256)));
        send(1, OP_LOOKUP, make_fingerprint(bank, below(256)));
      end
    end
    wait_sent(200);
    wait_cycles(12);

    // Every waiting command must have shared its edge with one to its bank
    unpaired = 0;
    foreach (board.accepted_at[t]) begin
      accepted = board.accepted_at[t];
      bank     = model.bank_of(board.issued[t].fingerprint);
      if (!accepted_on_edge.exists(accepted)) begin
        accepted_on_edge[accepted] = 0;
        bank_on_edge[accepted]     = bank;
      end
      accepted_on_edge[accepted]++;
      if (bank != bank_on_edge[accepted])
        unpaired = 1;
    end
    foreach (accepted_on_edge[e])
      if (accepted_on_edge[e] != 2)
        unpaired = 1;
    if (unpaired)
      fail($sformatf("held ports case of bank %0d: waiting commands not accepted in pairs to one bank", lone_bank));

    // Lone command to the idle bank
    send(below(2), opcode, entry);
    kept_place = 0;
    lone_tag   = -1;
    for (int i = 0; i < 20 && lone_tag < 0; i++) begin
      settle_edge();
      foreach (board.issued[t])
        if (board.issued[t].fingerprint == entry)
          lone_tag = t;
    end
    if (lone_tag < 0) begin
      fail($sformatf("held ports case of bank %0d: lone command not accepted", lone_bank));
      set_backpressure(100, 100);
      wait_quiet();
      return;
    end
    accepted  = board.accepted_at[lone_tag];
    take_edge = accepted + 9 + below(4);
    waiting   = board.expected.num() - 1;

    // One response taken on one port
    while (cycle < take_edge - 1)
      settle_edge();
    if (!sampled_rsp_valid[0] || !sampled_rsp_valid[1] || waiting < 3)
      fail($sformatf("held ports case of bank %0d: %0d responses waiting and port valids %b%b before the take",
                     lone_bank, waiting, sampled_rsp_valid[1], sampled_rsp_valid[0]));
    rsp_ready_percent[take_port] = 100;
    settle_edge();
    rsp_ready_percent[take_port] = 0;

    next_tag = -1;
    for (int i = 0; i < 6 && next_tag < 0; i++) begin
      settle_edge();
      if (sampled_rsp_valid[take_port])
        next_tag = int'(sampled_rsp[take_port].tag);
    end
    kept_place = next_tag == lone_tag;
    if (!kept_place) begin
      if (next_tag < 0)
        text = "nothing";
      else
        text = $sformatf("tag %03h of bank %0d", next_tag, model.bank_of(board.issued[next_tag].fingerprint));
      fail($sformatf("held ports case: port %0d took a response at edge %0d of the lone opcode %0d to bank %0d (tag %03h, %0d others waiting) and then offered %s",
                     take_port, take_edge - accepted, opcode, lone_bank, lone_tag, waiting, text));
    end

    set_backpressure(100, 100);
    wait_quiet();
  endtask

  // True while a command to the bank is queued or offered, or has no response
  // offered yet. A response offered on a port has left its bank.
  function automatic bit bank_holds_unoffered(int bank);
    foreach (board.issued[t])
      if (model.bank_of(board.issued[t].fingerprint) == bank && !response_offered.exists(t))
        return 1;
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && !accepted_last[p] && model.bank_of(presented[p].fingerprint) == bank)
        return 1;
      foreach (port_queue[p][i])
        if (port_queue[p][i].valid && model.bank_of(port_queue[p][i].word.fingerprint) == bank)
          return 1;
    end
    return 0;
  endfunction

  // Port 0, and with both_ports port 1 too, offers a lookup whenever it has
  // nothing offered, to the least recently chosen idle bank other than the
  // waiting bank, so that every such response is prompt. At cycle 200 port 1
  // sends two lookups of the waiting bank on consecutive edges. The second
  // meets the first in its bank, and its response must be offered before
  // more than 2 x BANKS x (BANKS / 2 + 2) - 1 other responses are offered
  // from its edge 8 on (interface, section 7). A period of 0 holds the
  // response port not ready.
  task automatic waiting_response_case(int waiting_bank, int period0, int phase0, int period1, int phase1,
                                       bit both_ports, output bit offered_in_bound);
    localparam int CASE_CYCLES = 3000;
    localparam int SEND_CYCLE  = 200;
    logic [FINGERPRINT_BITS-1:0] first_lookup;
    logic [FINGERPRINT_BITS-1:0] second_lookup;
    longint                      chosen_at [MAX_BANKS];
    int                          periods [2];
    int                          phases [2];
    bit                          held [2];
    bit                          new_offer [2];
    bit                          sent;
    bit                          offered;
    int                          limit;
    int                          others;
    int                          second_tag;
    int                          bank;
    longint                      start;
    longint                      first_edge;
    longint                      second_edge;
    longint                      offer_edge;
    string                       receivers;

    limit   = 2 * banks * (banks / 2 + 2) - 1;
    periods = '{period0, period1};
    phases  = '{phase0, phase1};
    receivers = both_ports ? "lookups on both command ports" : "lookups on command port 0";
    for (int p = 0; p < 2; p++)
      if (periods[p] == 0)
        receivers = {receivers, $sformatf(", rsp%0d held", p)};
      else
        receivers = {receivers, $sformatf(", rsp%0d ready 1 in %0d at phase %0d", p, periods[p], phases[p])};
    first_lookup  = make_fingerprint(waiting_bank, below(256));
    second_lookup = make_fingerprint(waiting_bank, below(256));
    foreach (chosen_at[b])
      chosen_at[b] = -1;
    held       = '{0, 0};
    sent       = 0;
    offered    = 0;
    others     = 0;
    second_tag = -1;
    first_edge  = -1;
    second_edge = -1;
    offer_edge  = -1;
    wait_quiet();
    settle_edge();
    start = cycle;

    while (!offered && cycle - start < CASE_CYCLES) begin
      // Receivers for the next edge
      for (int p = 0; p < 2; p++)
        rsp_ready_percent[p] = periods[p] != 0 && (cycle + 1 - start) % periods[p] == phases[p] ? 100 : 0;
      settle_edge();

      // Offers at this edge
      for (int p = 0; p < 2; p++) begin
        new_offer[p] = sampled_rsp_valid[p] && !held[p];
        held[p]      = sampled_rsp_valid[p] && !(p == 0 ? rsp0_ready : rsp1_ready);
      end
      if (second_tag >= 0 && cycle >= second_edge + 8) begin
        for (int p = 0; p < 2; p++)
          if (new_offer[p] && int'(sampled_rsp[p].tag) == second_tag) begin
            offered    = 1;
            offer_edge = cycle;
          end
        if (!offered)
          for (int p = 0; p < 2; p++)
            if (new_offer[p])
              others++;
      end

      // Lookups of the waiting bank
      if (accepted_last[1] && presented[1].fingerprint == first_lookup)
        first_edge = cycle;
      if (accepted_last[1] && presented[1].fingerprint == second_lookup) begin
        second_edge = cycle;
        second_tag  = int'(presented[1].tag);
      end
      if (!sent && cycle - start >= SEND_CYCLE && port_queue[1].size() == 0 && !(presenting[1] && !accepted_last[1])) begin
        send(1, OP_LOOKUP, first_lookup);
        send(1, OP_LOOKUP, second_lookup);
        sent = 1;
      end

      // Lone lookups of idle banks
      for (int p = 0; p < (both_ports ? 2 : 1); p++) begin
        if (port_queue[p].size() != 0 || (presenting[p] && !accepted_last[p]))
          continue;
        bank = -1;
        for (int b = 0; b < banks; b++)
          if (b != waiting_bank && !bank_holds_unoffered(b) && (bank < 0 || chosen_at[b] < chosen_at[bank]))
            bank = b;
        if (bank >= 0) begin
          send(p, OP_LOOKUP, make_fingerprint(bank, below(256)));
          chosen_at[bank] = cycle;
        end
      end
    end

    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
    set_backpressure(100, 100);
    wait_quiet();
    wait_cycles(24);

    offered_in_bound = offered && others <= limit;
    if (first_edge < 0 || second_edge != first_edge + 1)
      fail($sformatf("waiting response case of bank %0d: lookups of the bank accepted at cycles %0d and %0d, not on consecutive edges",
                     waiting_bank, first_edge - start, second_edge - start));
    if (!offered)
      fail($sformatf("waiting response case of bank %0d (%s): second lookup (tag %03h) not offered within %0d cycles (%0d after its edge 8) while %0d other responses were offered",
                     waiting_bank, receivers, second_tag, CASE_CYCLES, start + CASE_CYCLES - second_edge - 8, others));
    else if (others > limit)
      fail($sformatf("waiting response case of bank %0d (%s): second lookup (tag %03h) offered after %0d other responses, beyond %0d",
                     waiting_bank, receivers, second_tag, others, limit));
    if (offered)
      $display("latency: waiting response of bank %0d (%s): offered after %0d other responses, %0d cycles after edge 8",
               waiting_bank, receivers, others, offer_edge - second_edge - 8);
  endtask

  // Two lookups of bank V - 1 on consecutive edges leave the round-robin
  // position just past that bank, because the second leaves by a round-robin
  // grant while no prompt response waits. Then port 1 sends two lookups of
  // bank V on consecutive edges and port 0 lone lookups of the other banks
  // from the first of these edges on, with rsp1 held and rsp0 ready at edges
  // 9, 12, 15 and so on of the second lookup. The first take, at edge 6 of
  // the second lookup, loads both ports with prompt responses and leaves
  // nothing waiting, so no take before it counts towards the turn. The
  // second lookup's response must then be offered after at most
  // BANKS / 2 + 1 other takes, since the turn goes to bank V (interface,
  // section 7). other_takes is -1 when it was not offered.
  task automatic round_robin_turn_case(int waiting_bank, output int other_takes);
    localparam int CASE_CYCLES = 300;
    logic [FINGERPRINT_BITS-1:0] placing [2];
    logic [FINGERPRINT_BITS-1:0] first_lookup;
    logic [FINGERPRINT_BITS-1:0] second_lookup;
    longint                      chosen_at [MAX_BANKS];
    longint                      placing_edges [$];
    longint                      first_offer [2];
    bit                          held [2];
    bit                          new_offer;
    bit                          take;
    bit                          offered;
    int                          limit;
    int                          second_tag;
    int                          bank;
    longint                      start;
    longint                      first_edge;
    longint                      second_edge;

    limit       = banks / 2 + 1;
    other_takes = 0;

    // Round-robin position past bank V - 1
    bank = (waiting_bank + banks - 1) % banks;
    wait_quiet();
    foreach (placing[i]) begin
      placing[i] = make_fingerprint(bank, below(256));
      send(0, OP_LOOKUP, placing[i]);
    end
    for (int i = 0; i < 20 && placing_edges.size() < 2; i++) begin
      settle_edge();
      if (accepted_last[0] && (presented[0].fingerprint == placing[0] || presented[0].fingerprint == placing[1]))
        placing_edges.push_back(cycle);
    end
    wait_quiet();

    // Lookups of bank V beside lone lookups
    first_lookup  = make_fingerprint(waiting_bank, below(256));
    second_lookup = make_fingerprint(waiting_bank, below(256));
    foreach (chosen_at[b])
      chosen_at[b] = -1;
    held        = '{0, 0};
    first_offer = '{-1, -1};
    offered     = 0;
    second_tag  = -1;
    first_edge  = -1;
    second_edge = -1;
    set_backpressure(0, 100);
    send(1, OP_LOOKUP, first_lookup);
    send(1, OP_LOOKUP, second_lookup);
    start = cycle;

    while (!offered && cycle - start < CASE_CYCLES) begin
      if (port_queue[0].size() == 0 && !(presenting[0] && !accepted_last[0])) begin
        bank = -1;
        for (int b = 0; b < banks; b++)
          if (b != waiting_bank && !bank_holds_unoffered(b) && (bank < 0 || chosen_at[b] < chosen_at[bank]))
            bank = b;
        if (bank >= 0) begin
          send(0, OP_LOOKUP, make_fingerprint(bank, below(256)));
          chosen_at[bank] = cycle;
        end
      end
      rsp_ready_percent[0] = second_edge >= 0 && cycle + 1 - second_edge >= 9
                             && (cycle + 1 - second_edge) % 3 == 0 ? 100 : 0;
      settle_edge();

      // Takes, seen as new offers one edge later
      take = 0;
      for (int p = 0; p < 2; p++) begin
        new_offer = sampled_rsp_valid[p] && !held[p];
        held[p]   = sampled_rsp_valid[p] && !(p == 0 ? rsp0_ready : rsp1_ready);
        if (!new_offer)
          continue;
        take = 1;
        if (first_offer[p] < 0)
          first_offer[p] = cycle;
        if (second_tag >= 0 && int'(sampled_rsp[p].tag) == second_tag)
          offered = 1;
      end
      if (take && !offered && second_edge >= 0 && cycle >= second_edge + 8)
        other_takes++;

      if (accepted_last[1] && presented[1].fingerprint == first_lookup)
        first_edge = cycle;
      if (accepted_last[1] && presented[1].fingerprint == second_lookup) begin
        second_edge = cycle;
        second_tag  = int'(presented[1].tag);
      end
    end

    port_queue[0].delete();
    set_backpressure(100, 100);
    wait_quiet();

    // The case holds only if the commands and the first take came as planned
    if (placing_edges.size() != 2 || placing_edges[1] != placing_edges[0] + 1)
      fail($sformatf("round-robin turn case of bank %0d: lookups of bank %0d not accepted on consecutive edges (%p)",
                     waiting_bank, (waiting_bank + banks - 1) % banks, placing_edges));
    if (first_edge < 0 || second_edge != first_edge + 1)
      fail($sformatf("round-robin turn case of bank %0d: lookups of the bank accepted at cycles %0d and %0d, not on consecutive edges",
                     waiting_bank, first_edge - start, second_edge - start));
    else if (first_offer[0] != second_edge + 7 || first_offer[1] != second_edge + 7)
      fail($sformatf("round-robin turn case of bank %0d: first offers at edges %0d and %0d of the second lookup, not both at edge 7",
                     waiting_bank, first_offer[0] - second_edge, first_offer[1] - second_edge));
    if (!offered) begin
      fail($sformatf("round-robin turn case of bank %0d: second lookup (tag %03h) not offered within %0d cycles, after %0d other takes",
                     waiting_bank, second_tag, CASE_CYCLES, other_takes));
      other_takes = -1;
    end else if (other_takes > limit) begin
      fail($sformatf("round-robin turn case of bank %0d: second lookup (tag %03h) offered after %0d other takes from its edge 6, beyond %0d",
                     waiting_bank, second_tag, other_takes, limit));
    end
  endtask

  // ==========================================================================
  // Memory image
  // ==========================================================================

  // The macro model loads the words of tests/cases/NAME.txt, given as
  // +memory_image=NAME, at the file's load_ns, and the bench reads the
  // entries that those words hold
  localparam int IMAGE_ROLES = 4;
  localparam string IMAGE_ROLE_NAMES [IMAGE_ROLES] = '{"single", "neighbour", "group", "blocker"};

  string                       image_file = "";
  real                         image_load_ns = -1.0;
  int                          image_entries = 0;
  bit                          image_present [MAX_BANKS];
  int                          image_bucket [MAX_BANKS];
  int                          image_way [MAX_BANKS][IMAGE_ROLES];
  logic [FINGERPRINT_BITS-1:0] image_fingerprint [MAX_BANKS][IMAGE_ROLES];
  logic [EXTENT_BITS-1:0]      image_extent [MAX_BANKS][IMAGE_ROLES];
  int                          image_count [MAX_BANKS][IMAGE_ROLES];

  task automatic read_image();
    int                          file;
    string                       line;
    string                       keyword;
    string                       role;
    int                          bank;
    int                          bucket;
    int                          way;
    int                          count;
    int                          index;
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    logic [EXTENT_BITS-1:0]      extent;
    foreach (image_present[b])
      image_present[b] = 0;
    file = $fopen(image_file, "r");
    if (file == 0) begin
      fail($sformatf("memory image %s cannot be read", image_file));
      return;
    end
    while ($fgets(line, file) != 0) begin
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "load_ns")
        void'($sscanf(line, "%s %f", keyword, image_load_ns));
      if (keyword != "entry")
        continue;
      if ($sscanf(line, "%s %d %d %d %s %h %h %d", keyword, bank, bucket, way, role, fingerprint, extent, count) != 8)
        fail($sformatf("memory image line not read: %s", line));
      index = -1;
      foreach (IMAGE_ROLE_NAMES[r])
        if (IMAGE_ROLE_NAMES[r] == role)
          index = r;
      if (index < 0 || bank >= MAX_BANKS || model.bank_of(fingerprint) != bank || model.bucket_of(fingerprint) != bucket) begin
        fail($sformatf("memory image entry does not fit %0d banks: %s", banks, line));
        continue;
      end
      image_present[bank]            = 1;
      image_bucket[bank]             = bucket;
      image_way[bank][index]         = way;
      image_fingerprint[bank][index] = fingerprint;
      image_extent[bank][index]      = extent;
      image_count[bank][index]       = count;
      image_entries++;
    end
    $fclose(file);
    if (image_load_ns < 0.0)
      fail($sformatf("memory image %s gives no load_ns", image_file));
  endtask

  // Waits for the macros to load the image and enters it in the model
  task automatic enter_image();
    way_t entry;
    while ($realtime < image_load_ns + core_period_ns)
      @(posedge core_clk);
    for (int b = 0; b < banks; b++) begin
      if (!image_present[b]) begin
        fail($sformatf("memory image %s holds no entry for bank %0d", image_file, b));
        continue;
      end
      for (int r = 0; r < IMAGE_ROLES; r++) begin
        entry        = '0;
        entry.key    = image_fingerprint[b][r][127:BUCKET_BITS];
        entry.valid  = 1'b1;
        entry.parity = ^{entry.key, entry.valid};
        entry.extent = image_extent[b][r];
        entry.count  = COUNT_BITS'(image_count[b][r]);
        model.table_ways[b][image_bucket[b]][image_way[b][r]] = entry;
      end
    end
  endtask

  // ==========================================================================
  // Run: hazards
  // ==========================================================================

  // Brings a fingerprint to a count with spaced insert-or-increments
  function automatic void prepare(logic [FINGERPRINT_BITS-1:0] fingerprint, int count);
    for (int i = 0; i < count; i++) begin
      send(0, OP_INSERT, fingerprint);
      idle(0, 5);
    end
  endfunction

  function automatic void pair(logic [3:0] first_opcode, logic [FINGERPRINT_BITS-1:0] first,
                      logic [3:0] second_opcode, logic [FINGERPRINT_BITS-1:0] second,
                      int distance, bit across);
    if (distance == 0) begin
      send(0, first_opcode, first);
      send(1, second_opcode, second);
    end else if (across) begin
      send(0, first_opcode, first);
      idle(1, distance);
      send(1, second_opcode, second);
    end else begin
      send(0, first_opcode, first);
      idle(0, distance - 1);
      send(0, second_opcode, second);
    end
    align();
  endfunction

  task automatic test_hazards();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [FINGERPRINT_BITS-1:0] h;
    logic [FINGERPRINT_BITS-1:0] n;
    logic [FINGERPRINT_BITS-1:0] filler [$];
    logic [3:0] pairs [12][2];
    int starting_count [12];
    int bank;
    int bucket;
    int case_index;

    pairs = '{'{OP_INCREMENT, OP_INCREMENT}, '{OP_INCREMENT, OP_DECREMENT}, '{OP_DECREMENT, OP_INCREMENT},
              '{OP_DECREMENT, OP_DECREMENT}, '{OP_INSERT, OP_INSERT}, '{OP_INSERT, OP_LOOKUP},
              '{OP_DECREMENT, OP_LOOKUP}, '{OP_LOOKUP, OP_INCREMENT}, '{OP_DECREMENT, OP_INSERT},
              '{OP_INCREMENT, OP_INSERT}, '{OP_DECREMENT, OP_DECREMENT}, '{OP_INSERT, OP_DECREMENT}};
    starting_count = '{3, 3, 3, 2, 0, 0, 1, 2, 1, 0, 1, 0};

    saturation_case();

    // Pairs on one fingerprint and on two of one bucket, at distances 0 to 5
    case_index = 0;
    for (int distance = 0; distance <= 5; distance++)
      for (int across = 0; across < 2; across++) begin
        if (distance == 0 && across == 0)
          continue;
        for (int k = 0; k < 12; k++)
          for (int same = 0; same < 2; same++) begin
            bank   = case_index % banks;
            bucket = (case_index / banks) % 256;
            case_index++;
            f = make_fingerprint(bank, bucket);
            g = same ? f : make_fingerprint(bank, bucket);
            if (starting_count[k] > 0)
              prepare(f, starting_count[k]);
            if (!same && k % 3 == 0)
              prepare(g, 2);
            // A bucket with three ways taken makes the second insert meet FULL
            if (k == 4 && !same && distance % 2 == 1) begin
              prepare(make_fingerprint(bank, bucket), 1);
              prepare(make_fingerprint(bank, bucket), 1);
              prepare(make_fingerprint(bank, bucket), 1);
            end
            wait_quiet();
            pair(pairs[k][0], f, pairs[k][1], g, distance, across == 1);
            wait_quiet();
          end
      end
    $display("hazards: %0d pair cases", case_index);

    // A decrement waiting for free credit, then an increment of F on the other port
    for (int offset = 0; offset < 3; offset++) begin
      bank = offset % banks;
      f = make_fingerprint(bank, 17 + offset);
      filler.delete();
      for (int i = 0; i < 8; i++)
        filler.push_back(make_fingerprint(bank, 64 + i + 8 * offset));
      foreach (filler[i])
        prepare(filler[i], 1);
      prepare(f, 1);
      wait_quiet();
      set_backpressure(100, 0);
      foreach (filler[i])
        send(0, OP_DECREMENT, filler[i]);
      align();
      send(0, OP_DECREMENT, f);
      idle(1, offset);
      send(1, OP_INCREMENT, f);
      align();
      wait_cycles(120);
      set_backpressure(100, 100);
      wait_quiet();
    end

    // A hot fingerprint streaming on both ports while a neighbour waits
    bank = 1 % banks;
    h = make_fingerprint(bank, 99);
    n = make_fingerprint(bank, 99);
    prepare(h, 1);
    prepare(n, 3);
    wait_quiet();
    board.watched = n;
    for (int i = 0; i < 160; i++) begin
      send(0, i == 90 ? OP_DECREMENT : OP_INCREMENT, i == 90 ? n : h);
      send(1, OP_INCREMENT, i == 40 ? n : h);
    end
    wait_quiet();
    $display("hazards: a neighbour of a fingerprint hit in every cycle waited at most %0d cycles", board.watched_wait);
    if (board.watched_wait > 100)
      fail($sformatf("a neighbour of a hot fingerprint waited %0d cycles", board.watched_wait));

    // Combining groups of 2, 3 and 4 behind an update of G in the bucket.
    // Decrement groups start at counts of 2 to 5, so that the entry is freed
    // part-way through a group at each member position.
    for (int size = 2; size <= 6; size++)
      for (int opcode_index = 0; opcode_index < 6; opcode_index++) begin
        logic [3:0] opcode;
        opcode = opcode_index == 0 ? OP_INCREMENT : opcode_index == 1 ? OP_INSERT : OP_DECREMENT;
        bank = (size + opcode_index) % banks;
        bucket = 100 + size * 8 + opcode_index;
        f = make_fingerprint(bank, bucket);
        g = make_fingerprint(bank, bucket);
        prepare(g, 2);
        if (opcode_index == 0)
          prepare(f, 5);
        else if (opcode_index >= 2)
          prepare(f, opcode_index);
        wait_quiet();
        send(0, OP_INCREMENT, g);
        send(1, opcode, f);
        for (int m = 1; m < size; m++)
          send(m % 2 == 1 ? 0 : 1, opcode, f);
        align();
        wait_quiet();
        // Mixed opcodes and a lookup between members
        send(0, OP_INCREMENT, g);
        send(1, OP_INCREMENT, f);
        send(0, OP_LOOKUP, f);
        send(1, OP_DECREMENT, f);
        send(0, OP_INCREMENT, f);
        send(1, OP_INSERT, f);
        align();
        wait_quiet();
      end

    // Groups of four while the egress credits are held by stalled responses
    for (int round = 0; round < 3; round++) begin
      bank = round % banks;
      f = make_fingerprint(bank, 160 + round);
      g = make_fingerprint(bank, 160 + round);
      prepare(f, 6);
      prepare(g, 1);
      wait_quiet();
      set_backpressure(0, 100);
      for (int i = 0; i < 4 + round; i++)
        send(i % 2, OP_LOOKUP, g);
      align();
      send(0, OP_INCREMENT, g);
      send(1, round == 1 ? OP_DECREMENT : OP_INCREMENT, f);
      send(0, round == 1 ? OP_DECREMENT : OP_INCREMENT, f);
      send(1, round == 1 ? OP_DECREMENT : OP_INCREMENT, f);
      send(0, round == 1 ? OP_DECREMENT : OP_INCREMENT, f);
      align();
      wait_cycles(80);
      rsp_ready_percent[round % 2] = 100;
      wait_cycles(40);
      set_backpressure(100, 100);
      wait_quiet();
    end

    // Group members where the insert finds a full bucket
    bank = 2 % banks;
    f = make_fingerprint(bank, 200);
    for (int i = 0; i < 4; i++)
      prepare(make_fingerprint(bank, 200), 1);
    wait_quiet();
    send(0, OP_INCREMENT, make_fingerprint(bank, 200));
    send(1, OP_INSERT, f);
    send(0, OP_INSERT, f);
    send(1, OP_INSERT, f);
    align();
    wait_quiet();

    // Free and re-insert of one fingerprint, and of another into the freed way
    for (int distance = 0; distance <= 5; distance++) begin
      bank = distance % banks;
      f = make_fingerprint(bank, 210 + distance);
      g = make_fingerprint(bank, 210 + distance);
      prepare(make_fingerprint(bank, 210 + distance), 1);
      prepare(f, 1);
      prepare(make_fingerprint(bank, 210 + distance), 1);
      prepare(make_fingerprint(bank, 210 + distance), 1);
      wait_quiet();
      pair(OP_DECREMENT, f, OP_INSERT, g, distance, 1);
      send(0, OP_INSERT, f);
      wait_quiet();
      send(0, OP_LOOKUP, f);
      send(1, OP_LOOKUP, g);
      wait_quiet();
    end

    // Extremes of the fingerprint space
    f = '0;
    g = '1;
    for (int i = 0; i < 3; i++) begin
      send(0, OP_INSERT, f);
      send(1, OP_INSERT, g);
    end
    send(0, OP_LOOKUP, f);
    send(1, OP_DECREMENT, g);
    send(0, OP_DECREMENT, f);
    send(1, OP_LOOKUP, g);
    wait_quiet();

    // Conflict queue filled in every bank by updates of four fingerprints of
    // one bucket, in an order that never combines
    for (int round = 0; round < 4; round++)
      for (int b = 0; b < banks; b++) begin
        logic [FINGERPRINT_BITS-1:0] crowd [4];
        foreach (crowd[i]) begin
          crowd[i] = make_fingerprint(b, 180 + round);
          prepare(crowd[i], 3);
        end
        wait_quiet();
        for (int i = 0; i < 25 + round; i++)
          send(i % 2, (i / 4) % 2 == 1 ? OP_DECREMENT : OP_INCREMENT, crowd[i % 4]);
        send(0, OP_LOOKUP, crowd[0]);
        align();
        wait_quiet();
        // Runs of four of one fingerprint, one queue entry each
        for (int i = 0; i < 4 * (8 + round); i++)
          send(i % 2, OP_INCREMENT, crowd[(i / 4) % 4]);
        align();
        wait_quiet();
      end

    tagged_groups();
    model_cases();
  endtask

  // Entries of the memory image, a few increments below the count limit in
  // every bank. The single entry reaches the limit one command at a time,
  // the group entry inside a group combined behind an update of the blocker,
  // and the neighbour shares the single entry's record word untouched.
  task automatic saturation_case();
    logic [FINGERPRINT_BITS-1:0] single;
    logic [FINGERPRINT_BITS-1:0] neighbour;
    logic [FINGERPRINT_BITS-1:0] group;
    logic [FINGERPRINT_BITS-1:0] blocker;
    logic [3:0]                  opcode;
    longint                      freed_before;
    longint                      pinned_before;
    longint                      hits_before;
    int                          pinned_expected;
    int                          hits_expected;

    if (image_file == "") begin
      fail("the hazards run needs +memory_image with the entries near the count limit");
      return;
    end
    enter_image();
    freed_before  = board.freed;
    pinned_before = board.status_seen[ST_PINNED];
    hits_before   = board.status_seen[ST_HIT];
    pinned_expected = 0;
    hits_expected   = 0;

    // A lookup of every entry first shows that the image was loaded
    for (int b = 0; b < banks; b++)
      for (int r = 0; r < IMAGE_ROLES; r++)
        send(r % 2, OP_LOOKUP, image_fingerprint[b][r]);
    align();
    wait_quiet();
    hits_expected += banks * IMAGE_ROLES;

    for (int b = 0; b < banks; b++) begin
      single    = image_fingerprint[b][0];
      neighbour = image_fingerprint[b][1];
      group     = image_fingerprint[b][2];
      blocker   = image_fingerprint[b][3];
      opcode    = b % 2 == 0 ? OP_INCREMENT : OP_INSERT;

      // One at a time up to the limit, which answers HIT with 1048575
      while (model.count_of(single) < int'(COUNT_MAX)) begin
        send(b % 2, opcode, single);
        wait_quiet();
        hits_expected++;
      end
      if (!model.table_ways[b][image_bucket[b]][image_way[b][0]].saturated)
        fail($sformatf("bank %0d: the model did not saturate the single entry", b));

      // Pinned: every update answers PINNED, a lookup HIT
      send(0, OP_INCREMENT, single);
      wait_quiet();
      send(1, OP_INSERT, single);
      wait_quiet();
      send(0, OP_DECREMENT, single);
      wait_quiet();
      send(1, OP_LOOKUP, single);
      wait_quiet();
      pinned_expected += 3;
      hits_expected++;

      // Decrements of the pinned entry back to back, and as a group
      for (int i = 0; i < 2; i++) begin
        send(0, OP_DECREMENT, single);
        send(1, OP_DECREMENT, single);
      end
      wait_quiet();
      send(0, OP_INCREMENT, blocker);
      send(1, OP_DECREMENT, single);
      send(0, OP_DECREMENT, single);
      send(1, OP_DECREMENT, single);
      send(0, OP_DECREMENT, single);
      align();
      wait_quiet();
      pinned_expected += 8;
      hits_expected++;

      // A combined group crosses the limit: HIT up to 1048575, then PINNED
      send(0, OP_INCREMENT, blocker);
      if (b % 2 == 0) begin
        for (int m = 0; m < 6; m++)
          send(m % 2 == 0 ? 1 : 0, opcode, group);
      end else begin
        for (int m = 0; m < 6; m++)
          send(0, opcode, group);
      end
      align();
      wait_quiet();
      hits_expected += 4;
      pinned_expected += 3;
      if (!model.table_ways[b][image_bucket[b]][image_way[b][2]].saturated)
        fail($sformatf("bank %0d: the model did not saturate the group entry", b));

      // Both pinned entries look up at the limit, and the neighbour as loaded
      send(0, OP_LOOKUP, single);
      send(1, OP_LOOKUP, group);
      send(0, OP_LOOKUP, neighbour);
      send(1, OP_LOOKUP, blocker);
      wait_quiet();
      hits_expected += 4;
      if (model.count_of(neighbour) != image_count[b][1])
        fail($sformatf("bank %0d: the model changed the neighbour of the pinned entry", b));
    end

    if (board.freed != freed_before)
      fail($sformatf("%0d free commands left during the saturation case", board.freed - freed_before));
    if (board.status_seen[ST_PINNED] - pinned_before != pinned_expected
        || board.status_seen[ST_HIT] - hits_before != hits_expected)
      fail($sformatf("saturation case answered %0d PINNED and %0d HIT, expected %0d and %0d",
                     board.status_seen[ST_PINNED] - pinned_before, board.status_seen[ST_HIT] - hits_before,
                     pinned_expected, hits_expected));
    check_counters();
    $display("hazards: %0d entries of the memory image, %0d HIT and %0d PINNED answers at the count limit",
             image_entries, hits_expected, pinned_expected);
  endtask

  // Groups of four increments of F with chosen tags, behind an update of G
  // and one each of H and K in the bucket. H and K hold the two entries ahead
  // of the group, so that it never stands alone at the head while it collects
  // members. Each round takes three entries, and three is prime to the queue
  // depth, so eight rounds put a group into every entry. The member tags have
  // bits 9:0 all zero in the first eight rounds and all one in the next.
  task automatic tagged_groups();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [FINGERPRINT_BITS-1:0] h;
    logic [FINGERPRINT_BITS-1:0] k;
    logic [TAG_BITS-1:0]         pattern;
    for (int b = 0; b < banks; b++) begin
      f = make_fingerprint(b, 250);
      g = make_fingerprint(b, 250);
      h = make_fingerprint(b, 250);
      k = make_fingerprint(b, 250);
      prepare(g, 1);
      prepare(h, 1);
      prepare(k, 1);
      prepare(f, 1);
      wait_quiet();
      for (int round = 0; round < 16; round++) begin
        send_tagged(0, OP_INCREMENT, g, 12'h555);
        send_tagged(1, OP_INCREMENT, h, 12'h2AA);
        send_tagged(0, OP_INCREMENT, k, 12'h0F0);
        for (int m = 0; m < 4; m++) begin
          pattern = TAG_BITS'(m) << 10;
          send_tagged((m + 1) % 2, OP_INCREMENT, f, round < 8 ? pattern : ~pattern);
        end
        align();
        wait_quiet();
      end
      send(0, OP_LOOKUP, f);
      wait_quiet();
    end
  endtask

  // Cases from the protocol and pipeline models: runs of updates one cycle
  // apart, which take the younger of two bypass sources, and commands to
  // other buckets of the bank beside an update's read and write edges.
  task automatic model_cases();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [3:0] runs [6][4];
    int starting [6];
    runs = '{'{OP_INCREMENT, OP_INCREMENT, OP_DECREMENT, OP_LOOKUP},
             '{OP_DECREMENT, OP_INCREMENT, OP_INCREMENT, OP_LOOKUP},
             '{OP_INSERT, OP_INSERT, OP_INSERT, OP_INSERT},
             '{OP_DECREMENT, OP_INSERT, OP_INCREMENT, OP_DECREMENT},
             '{OP_INCREMENT, OP_DECREMENT, OP_INCREMENT, OP_DECREMENT},
             '{OP_DECREMENT, OP_DECREMENT, OP_INSERT, OP_LOOKUP}};
    starting = '{2, 3, 0, 1, 1, 2};
    for (int k = 0; k < 6; k++)
      for (int layout = 0; layout < 3; layout++) begin
        f = make_fingerprint((k + layout) % banks, 230 + k);
        g = make_fingerprint((k + layout) % banks, 230 + k);
        prepare(g, 1);
        if (starting[k] > 0)
          prepare(f, starting[k]);
        wait_quiet();
        // One port, alternating ports, and pairs on one edge
        for (int i = 0; i < 4; i++) begin
          if (layout == 0)
            send(0, runs[k][i], f);
          else if (layout == 1)
            send(i % 2, runs[k][i], f);
          else begin
            send(i % 2, runs[k][i], f);
            if (i % 2 == 1)
              align();
          end
          if (layout != 2)
            align();
        end
        align();
        wait_quiet();
      end

    // Another bucket of the bank at each edge after an update
    for (int distance = 0; distance <= 5; distance++)
      for (int second = 0; second < 3; second++) begin
        f = make_fingerprint(distance % banks, 240);
        g = make_fingerprint(distance % banks, 241);
        prepare(f, 2);
        prepare(g, 2);
        wait_quiet();
        pair(OP_INCREMENT, f, second == 0 ? OP_LOOKUP : second == 1 ? OP_INCREMENT : OP_DECREMENT,
             g, distance, 1);
        send(0, OP_LOOKUP, g);
        send(1, OP_LOOKUP, f);
        wait_quiet();
      end
  endtask

  // ==========================================================================
  // Run: hotspot
  // ==========================================================================

  // Commands of the flooding port, one offered in every cycle
  localparam int FLOOD_INCREMENT = 0;
  localparam int FLOOD_LOOKUP    = 1;
  localparam int FLOOD_FREEING   = 2;

  localparam int STARVATION_OFFERS  = 40;
  localparam int STARVATION_BOUND   = 4;
  localparam int STARVATION_GIVE_UP = 600;

  task automatic test_hotspot();
    longint start_accepted;
    longint start_cycle;
    make_hot_set(2048, 3);
    hot_fingerprint = make_fingerprint(0, 0);
    send(0, OP_INSERT, hot_fingerprint);
    wait_quiet();
    stream_mode = STREAM_HOTSPOT;
    wait_cycles(500);
    start_accepted = board.accepted;
    start_cycle    = cycle;
    rate_window    = 1'b1;
    wait_cycles(8000);
    rate_window    = 1'b0;
    stream_mode = STREAM_OFF;
    $display("hotspot: sustained rate %0d commands per 1000 cycles with 30%% on one fingerprint (count %0d)",
             int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle)), model.count_of(hot_fingerprint));
    wait_quiet();

    // Lookups aimed at one bank at a time, on both ports
    for (int b = 0; b < banks; b++) begin
      int rate;
      start_accepted = board.accepted;
      start_cycle    = cycle;
      for (int i = 0; i < 600; i++)
        send(i % 2, OP_LOOKUP, make_fingerprint(b, below(256)));
      wait_sent();
      rate = int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle));
      $display("hotspot: lookups to bank %0d alone at %0d per 1000 cycles", b, rate);
      if (rate < 900)
        fail($sformatf("lookups to bank %0d alone at %0d per 1000 cycles, not about one a cycle", b, rate));
      wait_quiet();
    end

    // Increments of one fingerprint per bank on both ports, which combine
    // and so are also accepted at about one a cycle
    for (int b = 0; b < banks; b++) begin
      logic [FINGERPRINT_BITS-1:0] hot;
      int rate;
      hot = make_fingerprint(b, below(256));
      send(0, OP_INSERT, hot);
      wait_quiet();
      start_accepted = board.accepted;
      start_cycle    = cycle;
      for (int i = 0; i < 600; i++)
        send(i % 2, OP_INCREMENT, hot);
      wait_sent();
      rate = int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle));
      $display("hotspot: increments of one fingerprint in bank %0d at %0d per 1000 cycles", b, rate);
      if (rate < 900)
        fail($sformatf("increments of one fingerprint in bank %0d at %0d per 1000 cycles, not about one a cycle",
                       b, rate));
      wait_quiet();
    end

    // One port keeps one bank busy while the other waits
    reg_write(REG_CLEAR, 32'h1);
    wait_clear_done();
    port_starvation(0, FLOOD_INCREMENT, 1 % banks, (1 + banks / 2) % banks);
    port_starvation(1, FLOOD_INCREMENT, 1 % banks, (1 + banks / 2) % banks);
    port_starvation(0, FLOOD_LOOKUP, 2 % banks, 2 % banks);
    port_starvation(0, FLOOD_FREEING, 0, banks / 2);
  endtask

  // The flooding port offers a command to bank A in every cycle: increments
  // of eight entries in turn, lookups, or decrements that free entries. From
  // 100 cycles on, the other port offers lookups of bank B, a few cycles
  // apart, or of bank A back to back when B is A. Each must be accepted
  // within 4 cycles of its offer. The flood stops after 600 cycles without
  // an acceptance.
  //
  // Increments of a single entry do not fill the bank's input queue, because
  // the bypass and combining retire them at one a cycle, so the increments
  // go to entries in different buckets, which retire one per two cycles.
  task automatic port_starvation(int flooding, int kind, int bank_a, int bank_b);
    logic [FINGERPRINT_BITS-1:0] freeing [$];
    logic [FINGERPRINT_BITS-1:0] counted [$];
    int                          buckets [$];
    int                          waiting;
    int                          offers;
    longint                      flood_start;
    longint                      accepted_before;
    longint                      accepted_in_flood;
    bit                          flood_on;
    bit                          queued;
    string                       name;
    waiting = 1 - flooding;
    name = kind == FLOOD_INCREMENT ? $sformatf("increments of eight entries of bank %0d", bank_a)
         : kind == FLOOD_LOOKUP    ? $sformatf("lookups of bank %0d", bank_a)
         :                           $sformatf("freeing decrements of bank %0d", bank_a);

    if (kind == FLOOD_FREEING) begin
      fresh_buckets(bank_a, 250, buckets);
      foreach (buckets[i]) begin
        freeing.push_back(make_fingerprint(bank_a, buckets[i]));
        send(i % 2, OP_INSERT, freeing[i]);
      end
    end else if (kind == FLOOD_INCREMENT) begin
      fresh_buckets(bank_a, 8, buckets);
      foreach (buckets[i]) begin
        counted.push_back(make_fingerprint(bank_a, buckets[i]));
        send(i % 2, OP_INSERT, counted[i]);
      end
    end
    wait_quiet();

    flood_on          = 1;
    queued            = 0;
    offers            = 0;
    flood_start       = cycle;
    accepted_before   = 0;
    accepted_in_flood = 0;
    forever begin
      @(posedge core_clk);
      if (flood_on && port_queue[flooding].size() < 2) begin
        if (kind == FLOOD_INCREMENT) begin
          send(flooding, OP_INCREMENT, counted[0]);
          counted.push_back(counted.pop_front());
        end else if (kind == FLOOD_LOOKUP)
          send(flooding, OP_LOOKUP, make_fingerprint(bank_a, below(256)));
        else if (freeing.size() > 0)
          send(flooding, OP_DECREMENT, freeing.pop_front());
      end

      if (!queued && cycle - flood_start >= 100) begin
        for (int i = 0; i < STARVATION_OFFERS; i++) begin
          send(waiting, OP_LOOKUP, make_fingerprint(bank_b, below(256)));
          if (bank_b != bank_a)
            idle(waiting, below(4));
        end
        offers = STARVATION_OFFERS;
        longest_accept_wait[waiting] = 0;
        accepted_before = accepted_on_port[waiting];
        queued = 1;
      end
      if (!queued)
        continue;

      if (flood_on)
        accepted_in_flood = accepted_on_port[waiting] - accepted_before;
      if (port_queue[waiting].size() == 0 && !(presenting[waiting] && !accepted_last[waiting]))
        break;
      if (flood_on && presenting[waiting] && !accepted_last[waiting]
          && cycle - offered_at[waiting] > STARVATION_GIVE_UP)
        flood_on = 0;
    end
    port_queue[flooding].delete();
    wait_quiet();

    $display("hotspot: port %0d beside %s on port %0d: %0d of %0d commands accepted during the flood, longest wait %0d cycles",
             waiting, name, flooding, accepted_in_flood, offers, longest_accept_wait[waiting]);
    if (longest_accept_wait[waiting] > STARVATION_BOUND)
      fail($sformatf("port %0d waited %0d cycles for acceptance beside %s on port %0d, more than %0d",
                     waiting, longest_accept_wait[waiting], name, flooding, STARVATION_BOUND));
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  int error_bucket = 0;

  function automatic logic [FINGERPRINT_BITS-1:0] error_fingerprint(int bank);
    return make_fingerprint(bank, error_bucket);
  endfunction

  task automatic expect_after_injection();
    wait_quiet();
    reg_check(REG_INJECT);
    if (model.inject_armed)
      fail("injection still armed in the model after its write");
  endtask

  task automatic spaced(logic [3:0] opcode, logic [FINGERPRINT_BITS-1:0] fingerprint, int times);
    for (int i = 0; i < times; i++) begin
      send(i % 2, opcode, fingerprint);
      align();
      wait_quiet();
      wait_cycles(30);
    end
  endtask

  task automatic every_opcode(logic [FINGERPRINT_BITS-1:0] fingerprint);
    logic [3:0] opcodes [4];
    opcodes = '{OP_LOOKUP, OP_INSERT, OP_INCREMENT, OP_DECREMENT};
    foreach (opcodes[i])
      spaced(opcodes[i], fingerprint, 1);
  endtask

  // Tag word injection into the insert of F, with G already in way 0
  task automatic tag_case(int bank, int bit_index, bit double_bit);
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [FINGERPRINT_BITS-1:0] h;
    error_bucket++;
    f = error_fingerprint(bank);
    g = error_fingerprint(bank);
    h = error_fingerprint(bank);
    prepare(g, 2);
    arm_injection(0, double_bit, bank, bit_index);
    send(0, OP_INSERT, f);
    expect_after_injection();
    every_opcode(f);
    every_opcode(f);
    spaced(OP_LOOKUP, g, 1);
    spaced(OP_INCREMENT, g, 1);
    every_opcode(h);
    // Back to back on the damaged fingerprint
    for (int i = 0; i < 3; i++) begin
      send(0, OP_INSERT, f);
      send(1, OP_INCREMENT, f);
    end
    wait_quiet();
    // A decrement group of G that frees it part-way
    for (int i = 0; i < 3; i++) begin
      send(0, OP_DECREMENT, g);
      send(1, OP_DECREMENT, g);
    end
    wait_quiet();
    check_counters();
  endtask

  // Record injection into the write of F's insert or of a later update
  task automatic record_case(int bank, int bit_index, bit double_bit, bit partner_first);
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    error_bucket++;
    f = error_fingerprint(bank);
    g = error_fingerprint(bank);
    if (partner_first)
      prepare(g, 3);
    prepare(f, 2);
    arm_injection(1, double_bit, bank, bit_index);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 4);
    spaced(OP_LOOKUP, g, 2);
    check_counters();
    spaced(OP_INCREMENT, f, 1);
    spaced(OP_LOOKUP, f, 2);
    spaced(OP_DECREMENT, g, 1);
    spaced(OP_LOOKUP, f, 1);
    check_counters();
  endtask

  task automatic test_errors();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [FINGERPRINT_BITS-1:0] damaged [$];
    int tag_bits [8];
    int record_bits [6];
    tag_bits    = '{37, 0, 119, 120, 121, 125, 50, 127};
    record_bits = '{5, 40, 63, 70, 127, 100};

    // Tag word: single flips, then doubles that parity cannot see
    for (int i = 0; i < 8; i++)
      tag_case(i % banks, tag_bits[i], 0);
    for (int i = 0; i < 8; i++)
      tag_case((i + 2) % banks, tag_bits[i], 1);

    // Record: single and double flips in F's own half and its partner's
    for (int i = 0; i < 6; i++) begin
      record_case(i % banks, record_bits[i], 0, i % 2);
      record_case((i + 3) % banks, record_bits[i], 1, 1 - i % 2);
    end

    // Single and double record errors in ways 2 and 3 of every bank
    for (int b = 0; b < banks; b++)
      for (int kind = 0; kind < 3; kind++) begin
        int way;
        way = kind == 0 ? 2 : 3;
        error_bucket++;
        for (int i = 0; i < way; i++)
          prepare(error_fingerprint(b), 1);
        f = error_fingerprint(b);
        prepare(f, 2);
        arm_injection(1, kind == 2, b, (way % 2) * 64 + 3 + 7 * b);
        send(0, OP_INCREMENT, f);
        expect_after_injection();
        spaced(OP_LOOKUP, f, 2);
        spaced(OP_INCREMENT, f, 1);
        check_counters();
      end

    // A single-bit error read many times counts once, and updates bypass it
    error_bucket++;
    f = error_fingerprint(0);
    prepare(f, 1);
    arm_injection(1, 0, 0, 22);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 8);
    check_counters();
    arm_injection(1, 0, 0, 9);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    for (int i = 0; i < 6; i++) begin
      send(0, OP_INCREMENT, f);
      send(1, OP_INCREMENT, f);
    end
    wait_quiet();
    spaced(OP_LOOKUP, f, 2);
    check_counters();

    // Scrub off: every lookup counts until an update writes the word back
    reg_write(REG_ENABLE, 32'h3);
    arm_injection(1, 0, 0, 30);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 3);
    check_counters();
    spaced(OP_INCREMENT, f, 1);
    spaced(OP_LOOKUP, f, 2);
    check_counters();
    reg_write(REG_ENABLE, 32'h7);

    // A scrub held back by an update of another bucket of the bank must still
    // be made, so a lookup 30 cycles later counts nothing more
    for (int b = 0; b < banks; b++) begin
      g = make_fingerprint(b, 255);
      prepare(g, 1);
      for (int distance = 0; distance <= 4; distance++)
        for (int across = 0; across < 2; across++) begin
          if (distance == 0 && across == 0)
            continue;
          error_bucket++;
          f = error_fingerprint(b);
          prepare(f, 1);
          arm_injection(1, 0, b, 11 + 5 * distance);
          send(0, OP_INCREMENT, f);
          expect_after_injection();
          pair(OP_LOOKUP, f, OP_INCREMENT, g, distance, across == 1);
          wait_quiet();
          wait_cycles(30);
          spaced(OP_LOOKUP, f, 1);
          reg_check(REG_CORRECTED);
        end
    end

    // A double-bit error stays uncorrectable through the bypass and combining.
    // F takes way 1, whose codeword is bits [127:64] of the record word.
    error_bucket++;
    f = error_fingerprint(1 % banks);
    g = error_fingerprint(1 % banks);
    prepare(g, 2);
    prepare(f, 3);
    arm_injection(1, 1, 1 % banks, 80);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    for (int i = 0; i < 4; i++) begin
      send(0, OP_INCREMENT, f);
      send(1, OP_INCREMENT, f);
    end
    wait_quiet();
    send(0, OP_INCREMENT, g);
    send(1, OP_INCREMENT, f);
    send(0, OP_INCREMENT, f);
    send(1, OP_INCREMENT, f);
    send(0, OP_DECREMENT, f);
    send(1, OP_INSERT, f);
    send(0, OP_LOOKUP, f);
    wait_quiet();
    every_opcode(f);
    check_counters();

    damaged.push_back(f);
    carrier_case();
    for (int b = 0; b < banks; b++)
      uncorrectable_case(b, b % 2 == 1, damaged);

    // A pinned-free check of the error counters across a clear
    reg_write(REG_CLEAR, 32'h1);
    wait_clear_done();
    check_counters();
    foreach (damaged[i])
      spaced(OP_LOOKUP, damaged[i], 1);
    every_opcode(f);
    check_counters();
  endtask

  // With a record injection armed, lookups of three entries, a lookup that
  // misses and an illegal command of the bank, each alone, answer after 8
  // cycles and leave the injection armed. The increment that follows takes
  // it, which a lookup of its fingerprint shows, and the entries looked up
  // before read clean.
  task automatic carrier_case();
    logic [FINGERPRINT_BITS-1:0] read [5];
    logic [FINGERPRINT_BITS-1:0] carrier;
    logic [3:0]                  opcodes [5];
    int                          first_bucket;
    opcodes = '{OP_LOOKUP, OP_LOOKUP, OP_LOOKUP, OP_LOOKUP, 4'd11};
    first_bucket = error_bucket + 1;
    error_bucket += 6;

    for (int b = 0; b < banks; b++) begin
      foreach (read[i])
        read[i] = make_fingerprint(b, first_bucket + i);
      carrier = make_fingerprint(b, first_bucket + 5);
      for (int i = 0; i < 3; i++)
        prepare(read[i], 1 + i);
      prepare(carrier, 2);
      arm_injection(1, b % 2, b, 10 + 7 * b);

      board.timed.delete();
      foreach (read[i])
        board.timed[read[i]] = 1;
      board.timed_wait  = 0;
      board.timed_limit = 8;
      board.timed_case  = $sformatf("bank %0d with a record injection armed", b);
      foreach (read[i]) begin
        send(i % 2, opcodes[i], read[i]);
        wait_quiet();
        wait_cycles(16);
      end
      board.timed.delete();
      board.timed_limit = 0;
      if (board.timed_wait != 8)
        fail($sformatf("bank %0d: lookups with an injection armed answered after %0d cycles, not 8", b, board.timed_wait));
      reg_check(REG_INJECT);

      send(b % 2, OP_INCREMENT, carrier);
      expect_after_injection();
      spaced(OP_LOOKUP, carrier, 1);
      for (int i = 0; i < 3; i++)
        spaced(OP_LOOKUP, read[i], 1);
      check_counters();
    end
  endtask

  // A double flip in the codeword of F, made by a write of G, the other way
  // of the record word. F has a count of 1, so a decrement that missed the
  // error would free it.
  task automatic uncorrectable_case(int bank, bit damaged_odd, ref logic [FINGERPRINT_BITS-1:0] damaged [$]);
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [FINGERPRINT_BITS-1:0] h;
    logic [3:0]                  opcodes [3];
    logic [31:0]                 count;
    longint                      errors_before;
    longint                      freed_before;
    int                          errors_expected;
    opcodes = '{OP_INCREMENT, OP_INSERT, OP_DECREMENT};

    error_bucket++;
    f = error_fingerprint(bank);
    g = error_fingerprint(bank);
    h = error_fingerprint(bank);
    if (damaged_odd) begin
      prepare(g, 3);
      prepare(f, 1);
    end else begin
      prepare(f, 1);
      prepare(g, 3);
    end
    wait_quiet();
    reg_write(REG_CORRECTED, 32'h0);
    reg_write(REG_UNCORRECTABLE, 32'h0);
    errors_before   = board.status_seen[ST_DATA_ERROR];
    freed_before    = board.freed;
    errors_expected = 0;

    arm_injection(1, 1, bank, (damaged_odd ? 64 : 0) + 20 + 5 * bank);
    send(0, OP_INCREMENT, g);
    expect_after_injection();
    if ($countones(model.table_ways[bank][error_bucket][damaged_odd ? 1 : 0].flips) != 2)
      fail($sformatf("bank %0d: the model did not put the double flip into F", bank));

    // Every opcode on F, then the other way's entry, then F again
    every_opcode(f);
    spaced(OP_LOOKUP, g, 1);
    spaced(OP_INCREMENT, g, 1);
    spaced(OP_DECREMENT, g, 1);
    every_opcode(f);
    errors_expected += 8;
    check_counters();

    // Combined groups of each update opcode behind an update of G
    foreach (opcodes[i]) begin
      send(0, OP_INCREMENT, g);
      send(1, opcodes[i], f);
      send(0, opcodes[i], f);
      send(1, opcodes[i], f);
      send(0, opcodes[i], f);
      align();
      wait_quiet();
      errors_expected += 4;
    end
    check_counters();

    // G freed by a decrement group, H inserted into its way beside F
    count = model.count_of(g);
    for (int i = 0; i < count; i++)
      send(i % 2, OP_DECREMENT, g);
    align();
    wait_quiet();
    spaced(OP_INSERT, h, 1);
    spaced(OP_LOOKUP, h, 1);
    every_opcode(f);
    errors_expected += 4;

    reg_read(REG_UNCORRECTABLE, count);
    if (count != errors_expected || board.status_seen[ST_DATA_ERROR] - errors_before != errors_expected)
      fail($sformatf("bank %0d: %0d DATA_ERROR answers and UNCORRECTABLE %0d, expected %0d each",
                     bank, board.status_seen[ST_DATA_ERROR] - errors_before, count, errors_expected));
    reg_read(REG_CORRECTED, count);
    if (count != 0)
      fail($sformatf("bank %0d: CORRECTED counted %0d for a double-bit error", bank, count));
    if (board.freed - freed_before != 1)
      fail($sformatf("bank %0d: %0d free commands, expected only that of G", bank, board.freed - freed_before));
    check_counters();
    damaged.push_back(f);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [FINGERPRINT_BITS-1:0] entries [$];
    longint start_accepted;
    longint start_freed;
    longint start_cycle;
    longint held_from;

    // Three banks hold only 2,304 entries at three a bucket
    make_hot_set(2400, banks > 3 ? 3 : 4);

    // Decrements to count 1 with the free port held
    for (int i = 0; i < 96; i++) begin
      entries.push_back(hot_set[i]);
      send(i % 2, OP_INSERT, hot_set[i]);
    end
    wait_quiet();
    set_backpressure(100, 0);
    foreach (entries[i])
      send(i % 2, OP_DECREMENT, entries[i]);
    wait_cycles(600);
    $display("backpressure: %0d of %0d decrements accepted with free_ready low for 600 cycles",
             board.accepted - 96, entries.size());
    set_backpressure(100, 100);
    wait_quiet();

    // A decrement to zero at the conflict queue head with no free credit.
    // The number of frees ahead of it is swept, so that one case runs out
    // of credits just as it reaches the head.
    for (int b = 0; b < banks; b++)
      for (int ahead = 2; ahead <= 8; ahead++) begin
      logic [FINGERPRINT_BITS-1:0] g;
      logic [FINGERPRINT_BITS-1:0] f;
      entries.delete();
      for (int i = 0; i < ahead; i++)
        entries.push_back(make_fingerprint(b, 20 + i));
      g = make_fingerprint(b, 30);
      f = make_fingerprint(b, 30);
      foreach (entries[i])
        send(i % 2, OP_INSERT, entries[i]);
      send(0, OP_INSERT, g);
      send(1, OP_INSERT, f);
      wait_quiet();
      set_backpressure(100, 0);
      foreach (entries[i])
        send(i % 2, OP_DECREMENT, entries[i]);
      align();
      send(0, OP_INCREMENT, g);
      send(1, OP_DECREMENT, f);
      send(0, OP_INSERT, f);
      align();
      wait_cycles(60);
      set_backpressure(100, 100);
      wait_quiet();
      send(0, OP_DECREMENT, f);
      send(1, OP_DECREMENT, g);
      send(1, OP_DECREMENT, g);
      wait_quiet();
      end

    // Lookups with both response ports held
    set_backpressure(0, 100);
    for (int i = 0; i < 240; i++)
      send(i % 2, OP_LOOKUP, hot_set[below(200)]);
    held_from = board.accepted;
    wait_cycles(600);
    $display("backpressure: %0d lookups accepted with rsp_ready low for 600 cycles", board.accepted - held_from);
    set_backpressure(100, 100);
    wait_quiet();

    // One response port held, the other free
    rsp_ready_percent[0] = 0;
    for (int i = 0; i < 200; i++)
      send(i % 2, i % 3 == 0 ? OP_INSERT : OP_LOOKUP, hot_set[below(300)]);
    wait_cycles(400);
    set_backpressure(100, 100);
    wait_quiet();

    // Bursts under random backpressure on all three output ports
    for (int round = 0; round < 6; round++) begin
      entries.delete();
      for (int i = 0; i < 60; i++) begin
        entries.push_back(hot_set[300 + round * 60 + i]);
        send(i % 2, OP_INSERT, entries[i]);
      end
      wait_quiet();
      set_backpressure(20 + 15 * round, 10 + 15 * round);
      foreach (entries[i]) begin
        send(i % 2, OP_DECREMENT, entries[i]);
        send((i + 1) % 2, OP_LOOKUP, entries[(i + 7) % entries.size()]);
      end
      wait_sent();
      set_backpressure(100, 100);
      wait_quiet();
    end

    // Decrement storm: every count reaches zero, on both ports
    entries.delete();
    for (int i = 700; i < 2300; i++) begin
      entries.push_back(hot_set[i]);
      send(i % 2, OP_INSERT, hot_set[i]);
    end
    wait_quiet();
    start_accepted = board.accepted;
    start_freed    = board.freed;
    start_cycle    = cycle;
    foreach (entries[i])
      send(i % 2, OP_DECREMENT, entries[i]);
    wait_quiet();
    $display("backpressure: decrement storm of %0d commands at %0d commands and %0d free commands per 1000 cycles",
             entries.size(), int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle)),
             int'((board.freed - start_freed) * 1000 / (cycle - start_cycle)));
    if (board.freed - start_freed != entries.size())
      fail($sformatf("decrement storm freed %0d entries, expected %0d", board.freed - start_freed, entries.size()));

    freeing_burst();
    check_offers_held();
  endtask

  // Bank of a port's decrement on a turn of the freeing burst. Three banks
  // share the burst at a time, port 0 taking them in the order 0, 2, 1 and
  // port 1 in the order 1, 0, 2, so the ports never meet. With six banks
  // the burst moves to banks 3 to 5 every 60 turns and back. An even spread
  // over six banks would ask a bank for only one freeing decrement in six
  // cycles, which even a bank that frees one in four cycles keeps up with.
  localparam int BURST_GROUP_TURNS = 60;

  function automatic int burst_bank(int port, int turn);
    int group;
    group = (turn / BURST_GROUP_TURNS) % (banks / 3);
    return 3 * group + (2 * (turn % 3) + port) % 3;
  endfunction

  localparam int BURST_ENTRIES = 200;
  localparam int BURST_WARM_UP = 20;
  localparam int BURST_WINDOW  = 300;
  localparam int BURST_LEAST   = 950;

  // Entries at count 1 in distinct buckets of every bank, then a decrement
  // of the next entry offered on both ports in every cycle. The free port
  // takes one free command a cycle, so commands and free commands must each
  // reach 0.95 a cycle over the window (interface, section 7).
  task automatic freeing_burst();
    logic [FINGERPRINT_BITS-1:0] entries [MAX_BANKS][$];
    int                          buckets [$];
    int                          bank;
    bit                          filled;
    longint                      start_accepted;
    longint                      start_freed;
    longint                      start_on_port [2];
    longint                      start_cycle;
    int                          command_rate;
    int                          free_rate;

    reg_write(REG_CLEAR, 32'h1);
    wait_clear_done();
    for (int b = 0; b < banks; b++) begin
      fresh_buckets(b, BURST_ENTRIES, buckets);
      foreach (buckets[i])
        entries[b].push_back(make_fingerprint(b, buckets[i]));
    end
    for (int i = 0; i < BURST_ENTRIES; i++)
      for (int b = 0; b < banks; b++)
        send((i + b) % 2, OP_INSERT, entries[b][i]);
    wait_quiet();

    filled = 1;
    for (int turn = 0; filled; turn++)
      for (int p = 0; p < 2; p++) begin
        bank = burst_bank(p, turn);
        if (entries[bank].size() == 0)
          filled = 0;
        else
          send(p, OP_DECREMENT, entries[bank].pop_front());
      end
    wait_cycles(BURST_WARM_UP);
    start_accepted   = board.accepted;
    start_freed      = board.freed;
    start_on_port[0] = accepted_on_port[0];
    start_on_port[1] = accepted_on_port[1];
    start_cycle      = cycle;
    wait_cycles(BURST_WINDOW);
    command_rate = int'((board.accepted - start_accepted) * 1000 / (cycle - start_cycle));
    free_rate    = int'((board.freed - start_freed) * 1000 / (cycle - start_cycle));
    $display("backpressure: freeing burst on %0d banks at %0d commands and %0d free commands per 1000 cycles (port 0 %0d, port 1 %0d commands in %0d cycles)",
             banks, command_rate, free_rate, accepted_on_port[0] - start_on_port[0],
             accepted_on_port[1] - start_on_port[1], cycle - start_cycle);
    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
    wait_quiet();
    if (command_rate < BURST_LEAST || free_rate < BURST_LEAST)
      fail($sformatf("freeing burst at %0d commands and %0d free commands per 1000 cycles, below %0d",
                     command_rate, free_rate, BURST_LEAST));
  endtask

  // ==========================================================================
  // Run: clear
  // ==========================================================================

  task automatic test_clear();
    logic [FINGERPRINT_BITS-1:0] sent [$];
    logic [31:0] data;
    bit seen_running;

    make_hot_set(1500, 3);
    foreach (hot_set[i])
      sent.push_back(hot_set[i]);
    for (int round = 0; round < 2; round++) begin
      stream_mode = STREAM_WORKLOAD;
      wait_cycles(1200);
      reg_write(REG_CLEAR, 32'h1);
      seen_running = 0;
      reg_read(REG_CLEAR, data);
      seen_running = data[0];
      wait_clear_done();
      if (!seen_running)
        fail("CLEAR did not read 1 right after the clear was started");
      stream_mode = STREAM_OFF;
      for (int p = 0; p < 2; p++)
        port_queue[p].delete();
      wait_quiet();
      look_up_all(sent);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  // A fingerprint of a bucket whose four ways are all blank in the model
  function automatic logic [FINGERPRINT_BITS-1:0] blank_bucket_fingerprint(int bank);
    int bucket;
    bit blank;
    do begin
      bucket = below(256);
      blank  = 1;
      for (int w = 0; w < WAYS; w++)
        if (model.table_ways[bank][bucket][w] != '0)
          blank = 0;
    end while (!blank);
    return make_fingerprint(bank, bucket);
  endfunction

  // INJECT rewritten while an increment of F in its bank may be taking the
  // old arm, with the increment sent 0 to 35 core cycles after the rewrite
  // starts. The old arm flips a bit of the blank way beside F, which nothing
  // reads, and the new one asks for a tag flip, which an increment cannot
  // take. The new arm must stay armed whichever write took the old one, and
  // the insert of G that follows takes it.
  task automatic inject_rewrites();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [FINGERPRINT_BITS-1:0] g;
    logic [31:0] rewrite;
    logic [31:0] unused;
    int result;
    int bank;
    for (int offset = 0; offset < 36; offset++) begin
      bank = offset % banks;
      f = blank_bucket_fingerprint(bank);
      prepare(f, 1);
      wait_quiet();
      g = blank_bucket_fingerprint(bank);
      arm_injection(1, 0, bank, 100);
      rewrite = 32'(offset % 3) << 8 | 32'(bank) << 4 | 32'h1;
      idle(0, offset);
      send(0, OP_INCREMENT, f);
      u_ahb.access(1, REG_INJECT, rewrite, SIZE_WORD, unused, result);
      if (result != AHB_OKAY)
        fail($sformatf("rewrite of INJECT answered %0d", result));
      else
        register_written(REG_INJECT, rewrite);
      wait_quiet();
      reg_check(REG_INJECT);
      send(0, OP_INSERT, g);
      expect_after_injection();
      spaced(OP_LOOKUP, g, 1);
      spaced(OP_LOOKUP, f, 1);
    end
    check_counters();
  endtask

  task automatic test_registers();
    logic [FINGERPRINT_BITS-1:0] f;
    logic [11:0] addresses [7];
    addresses = '{REG_ID, REG_ENABLE, REG_CLEAR, REG_INJECT, REG_CORRECTED, REG_UNCORRECTABLE, REG_TAG_ERRORS};

    // Reset values
    foreach (addresses[i])
      reg_check(addresses[i]);

    // Read-write fields and read-only bits
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check(REG_ID);
    reg_write(REG_ENABLE, 32'hFFFF_FFF8);
    reg_check(REG_ENABLE);
    reg_write(REG_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_ENABLE);
    reg_write(REG_INJECT, 32'hFFFF_FFFE);
    reg_check(REG_INJECT);
    reg_write(REG_INJECT, 32'h0000_5A52);
    reg_check(REG_INJECT);
    reg_write(REG_INJECT, 32'h0);
    reg_check(REG_INJECT);
    reg_write(REG_CLEAR, 32'hFFFF_FFFE);
    reg_check(REG_CLEAR);

    // Enables hold ready low, and accepted commands still complete
    make_hot_set(400, 3);
    for (int setting = 0; setting < 4; setting++) begin
      for (int i = 0; i < 40; i++) begin
        send(0, OP_INSERT, hot_set[i]);
        send(1, OP_INSERT, hot_set[40 + i]);
      end
      wait_cycles(5);
      reg_write(REG_ENABLE, 32'(setting) | 32'h4);
      wait_cycles(150);
      reg_check(REG_ENABLE);
      reg_write(REG_ENABLE, 32'h7);
      wait_quiet();
    end

    // Errors counted, read twice, then cleared by any write
    f = make_fingerprint(2 % banks, 77);
    arm_injection(0, 0, 2 % banks, 3);
    send(0, OP_INSERT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 3);
    f = make_fingerprint(3 % banks, 78);
    prepare(f, 1);
    arm_injection(1, 0, 3 % banks, 12);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 2);
    f = make_fingerprint(4 % banks, 79);
    prepare(f, 1);
    arm_injection(1, 1, 4 % banks, 12);
    send(0, OP_INCREMENT, f);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 2);
    check_counters();
    check_counters();
    reg_write(REG_TAG_ERRORS, 32'h0);
    check_counters();
    reg_write(REG_CORRECTED, 32'h1234_5678);
    check_counters();
    reg_write(REG_UNCORRECTABLE, 32'hFFFF_FFFF);
    check_counters();

    // Disarm before the write
    reg_write(REG_INJECT, 32'h0000_0C11);
    reg_check(REG_INJECT);
    reg_write(REG_INJECT, 32'h0000_0C10);
    reg_check(REG_INJECT);
    spaced(OP_INSERT, make_fingerprint(1 % banks, 80), 1);
    reg_check(REG_INJECT);

    // A bank number out of range never fires, a second write replaces the
    // armed fields, and the table clear never takes the flip
    f = make_fingerprint(1 % banks, 81);
    if (banks < MAX_BANKS) begin
      arm_injection(0, 0, banks, 5);
      spaced(OP_INSERT, f, 1);
      spaced(OP_INCREMENT, f, 1);
      reg_check(REG_INJECT);
    end
    arm_injection(1, 1, 0, 40);
    arm_injection(0, 0, 1 % banks, 5);
    reg_write(REG_CLEAR, 32'h1);
    wait_clear_done();
    reg_check(REG_INJECT);
    spaced(OP_INSERT, f, 1);
    expect_after_injection();
    spaced(OP_LOOKUP, f, 2);
    check_counters();

    inject_rewrites();

    // Illegal sizes, misaligned and unmapped addresses answer ERROR
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(0, REG_ENABLE, 32'h0, 3'(size));
        expect_error(1, REG_ENABLE, 32'h0, 3'(size));
        expect_error(1, REG_CLEAR, 32'h1, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(0, REG_ENABLE + 12'(offset), 32'h0, SIZE_WORD);
      expect_error(1, REG_ENABLE + 12'(offset), 32'h0, SIZE_WORD);
      expect_error(1, REG_INJECT + 12'(offset), 32'h1, SIZE_WORD);
    end
    expect_error(0, 12'h01C, 32'h0, SIZE_WORD);
    expect_error(1, 12'h01C, 32'h0, SIZE_WORD);
    expect_error(0, 12'h020, 32'h0, SIZE_WORD);
    expect_error(1, 12'h104, 32'h0, SIZE_WORD);
    expect_error(0, 12'h800, 32'h0, SIZE_WORD);
    expect_error(1, 12'hFFC, 32'h0, SIZE_WORD);
    foreach (addresses[i])
      reg_check(addresses[i]);

    // Pipelined accesses: write and read back, error between good ones
    u_ahb.add(1, REG_ENABLE, 32'h5, SIZE_WORD);
    u_ahb.add(0, REG_ENABLE, 32'h0, SIZE_WORD);
    u_ahb.add(0, 12'h040, 32'h0, SIZE_WORD);
    u_ahb.add(0, REG_ID, 32'h0, SIZE_WORD);
    u_ahb.add(1, REG_INJECT, 32'h0000_3120, SIZE_WORD);
    u_ahb.add(0, REG_INJECT, 32'h0, SIZE_WORD);
    u_ahb.add(1, REG_ENABLE, 32'h7, 3'b001);
    u_ahb.add(0, REG_ENABLE, 32'h0, SIZE_WORD);
    u_ahb.start();
    if (u_ahb.done[0].result != AHB_OKAY || u_ahb.done[1].result != AHB_OKAY || u_ahb.done[1].read_data != 32'h5)
      fail($sformatf("pipelined write and read of ENABLE gave %0d, %0d, %08h",
                     u_ahb.done[0].result, u_ahb.done[1].result, u_ahb.done[1].read_data));
    if (u_ahb.done[2].result != AHB_ERROR)
      fail("pipelined read of an unmapped address did not answer ERROR");
    if (u_ahb.done[3].result != AHB_OKAY || u_ahb.done[3].read_data != {8'h52, 8'(banks), 16'h0100})
      fail($sformatf("pipelined read of ID after an error gave %0d, %08h", u_ahb.done[3].result, u_ahb.done[3].read_data));
    if (u_ahb.done[5].result != AHB_OKAY || u_ahb.done[5].read_data != 32'h0000_3120)
      fail($sformatf("pipelined read of INJECT gave %0d, %08h", u_ahb.done[5].result, u_ahb.done[5].read_data));
    if (u_ahb.done[6].result != AHB_ERROR || u_ahb.done[7].read_data != 32'h5)
      fail("pipelined halfword write of ENABLE was not refused");
    register_written(REG_ENABLE, 32'h5);
    register_written(REG_INJECT, 32'h0000_3120);
    reg_write(REG_ENABLE, 32'h7);
    reg_write(REG_INJECT, 32'h0);
    $display("registers: longest wait %0d hclk cycles", u_ahb.longest_wait);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Register write cut by a reset at each hclk or core cycle of its transfer
  task automatic reset_during_transfer(bit core, bit host, int offset, bit core_steps, int round);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] wanted;
    realtime     reset_at;
    realtime     done_at;
    int result;
    int tries;
    previous = inject_fields;
    written  = (32'(round) << 8 | 32'(round % 8) << 4) & INJECT_FIELDS;
    fork
      begin
        logic [31:0] unused;
        u_ahb.access(1, REG_INJECT, written, SIZE_WORD, unused, result);
        done_at = $realtime;
      end
      begin
        @(negedge hclk);
        if (core_steps)
          #(offset * core_period_ns);
        else
          #(offset * HCLK_PERIOD_NS + 0.2);
        reset_at = $realtime;
        pulse_resets(core, host, RESET_NS);
      end
    join

    // No access completes across a reset of the hclk domain. One that the
    // core domain made before a core reset may complete OKAY, within four
    // hclk periods of the assertion.
    if (result == AHB_OKAY && done_at > reset_at + (host ? HCLK_PERIOD_NS : 4.0 * HCLK_PERIOD_NS))
      fail($sformatf("register write completed %0.1f ns after a reset was asserted in its transfer", done_at - reset_at));
    if (core)
      wanted = result == AHB_OKAY && done_at > reset_at + RESET_NS ? written : 32'h0;
    else if (result == AHB_OKAY)
      wanted = written;
    else
      wanted = previous;

    // An access in the first hclk cycle after release
    tries = 0;
    do begin
      u_ahb.access(0, REG_INJECT, 32'h0, SIZE_WORD, data, result);
      tries++;
      if (result == AHB_ERROR && host && !core)
        fail("read after hresetn alone answered ERROR with the core domain running");
    end while (result != AHB_OKAY && tries < 40);
    if (result != AHB_OKAY)
      fail("register reads still refused 40 accesses after the resets ended");
    else if (data != wanted && !(host && !core && data == written))
      fail($sformatf("INJECT reads %08h after a reset cut its write of %08h, expected %08h", data, written, wanted));
    register_written(REG_INJECT, data);

    // The bridge carries the next write exactly, with no late replay
    written = (32'(round + 77) << 8) & INJECT_FIELDS;
    reg_write(REG_INJECT, written);
    reg_check(REG_INJECT);
    repeat (20) @(posedge hclk);
    reg_check(REG_INJECT);
  endtask

  task automatic test_resets();
    longint accepted_before;
    int transfer_hclk;
    logic [31:0] data;
    int result;

    make_hot_set(600, 3);

    // Core reset alone in mid-traffic, at four phases of the cycle
    for (int round = 0; round < 4; round++) begin
      set_backpressure(round == 1 ? 40 : 100, round == 2 ? 30 : 100);
      stream_mode = STREAM_WORKLOAD;
      wait_cycles(150 + 23 * round);
      @(negedge core_clk);
      #(round * core_period_ns / 4.0 + 0.07);
      pulse_resets(1, 0, RESET_NS);
      set_backpressure(100, 100);
      // Valid held from the first cycle after release
      wait_ready_after_reset(256);
      wait_cycles(200);
      stream_mode = STREAM_OFF;
      for (int p = 0; p < 2; p++)
        port_queue[p].delete();
      wait_quiet();
      look_up_all(hot_set);
      reg_check(REG_ENABLE);
      check_counters();
    end

    // Register access refused while the core domain is held in reset
    core_rst_n = 1'b0;
    core_reset_asserted();
    check_handshakes_low("core_rst_n");
    wait_cycles(8);
    u_ahb.access(0, REG_ID, 32'h0, SIZE_WORD, data, result);
    if (result != AHB_ERROR)
      fail($sformatf("read of ID answered %0d while core_rst_n is held", result));
    core_rst_n = 1'b1;
    fork
      wait_ready_after_reset(256);
      begin
        int tries;
        tries = 0;
        do begin
          u_ahb.access(0, REG_CLEAR, 32'h0, SIZE_WORD, data, result);
          tries++;
        end while (result != AHB_OKAY && tries < 10);
        if (result != AHB_OKAY || data != 32'h1)
          fail($sformatf("CLEAR read %0d, %08h during the clear after a core reset", result, data));
      end
    join
    reg_check(REG_ID);

    // hresetn alone in mid-traffic keeps the core domain and its registers
    reg_write(REG_ENABLE, 32'h3);
    reg_write(REG_INJECT, 32'h0000_4450);
    for (int round = 0; round < 3; round++) begin
      stream_mode = STREAM_WORKLOAD;
      set_backpressure(round == 1 ? 50 : 100, 100);
      wait_cycles(100);
      accepted_before = board.accepted;
      fork
        u_ahb.access(0, REG_ENABLE, 32'h0, SIZE_WORD, data, result);
        begin
          repeat (3 + round) @(posedge hclk);
          #(0.4 * round + 0.1);
          pulse_resets(0, 1, RESET_NS);
        end
      join
      // AHB access in the first hclk cycle after release
      @(posedge hclk);
      #0.1;
      u_ahb.access(0, REG_ENABLE, 32'h0, SIZE_WORD, data, result);
      if (result != AHB_OKAY || data != enable_value)
        fail($sformatf("first read after hresetn alone gave %0d, %08h", result, data));
      if (board.accepted == accepted_before)
        fail("command traffic stopped during hresetn alone");
      stream_mode = STREAM_OFF;
      for (int p = 0; p < 2; p++)
        port_queue[p].delete();
      set_backpressure(100, 100);
      wait_quiet();
    end
    reg_check(REG_INJECT);
    reg_write(REG_ENABLE, 32'h7);

    // Length of a transfer in hclk cycles
    u_ahb.access(1, REG_INJECT, 32'h0, SIZE_WORD, data, result);
    register_written(REG_INJECT, 32'h0);
    transfer_hclk = u_ahb.done[0].wait_states + 3;
    $display("resets: a register write takes %0d hclk cycles with its wait states", transfer_hclk);

    // Each reset alone, and both, in every cycle of a register transfer
    for (int offset = 0; offset < transfer_hclk; offset++)
      reset_during_transfer(0, 1, offset, 0, offset);
    for (int offset = 0; offset < 3 * transfer_hclk; offset++)
      reset_during_transfer(1, 0, offset, 1, offset + 20);
    for (int offset = 0; offset < transfer_hclk; offset++)
      reset_during_transfer(1, 1, offset, 0, offset + 60);
    wait_ready_after_reset(0);

    // Both resets together in mid-traffic, then an access at once
    for (int round = 0; round < 2; round++) begin
      stream_mode = STREAM_WORKLOAD;
      wait_cycles(120);
      @(posedge hclk);
      #(0.3 + round);
      pulse_resets(1, 1, RESET_NS);
      u_ahb.access(0, REG_ENABLE, 32'h0, SIZE_WORD, data, result);
      if (result == AHB_OKAY && data != 32'h7)
        fail($sformatf("ENABLE reads %08h right after both resets", data));
      wait_ready_after_reset(200);
      wait_cycles(150);
      stream_mode = STREAM_OFF;
      for (int p = 0; p < 2; p++)
        port_queue[p].delete();
      wait_quiet();
      look_up_all(hot_set);
    end

    // Staggered resets: core first, hclk released first, and the reverse
    stream_mode = STREAM_WORKLOAD;
    wait_cycles(100);
    core_rst_n = 1'b0;
    core_reset_asserted();
    check_handshakes_low("core_rst_n");
    #3.3;
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_ready_after_reset(200);
    wait_cycles(100);
    @(negedge hclk);
    hresetn = 1'b0;
    #4.1;
    core_rst_n = 1'b0;
    core_reset_asserted();
    check_handshakes_low("core_rst_n");
    #(RESET_NS);
    core_rst_n = 1'b1;
    #2.0;
    hresetn = 1'b1;
    wait_ready_after_reset(200);
    wait_cycles(100);
    stream_mode = STREAM_OFF;
    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
    wait_quiet();
    look_up_all(hot_set);
  endtask

  // ==========================================================================
  // Run: saturation
  // ==========================================================================

  task automatic test_saturation();
    logic [FINGERPRINT_BITS-1:0] neighbour;
    longint start_cycle;
    hot_fingerprint = make_fingerprint(3 % banks, 5);
    neighbour       = make_fingerprint(3 % banks, 5);
    send(0, OP_INSERT, hot_fingerprint);
    send(1, OP_INSERT, neighbour);
    wait_quiet();
    start_cycle = cycle;
    stream_mode = STREAM_SATURATION;
    while (model.count_of(hot_fingerprint) < int'(COUNT_MAX) - 64)
      wait_cycles(1024);
    $display("saturation: count %0d reached after %0d cycles", model.count_of(hot_fingerprint), cycle - start_cycle);
    // Past the limit, with members of one group on both sides of it
    wait_cycles(100);
    stream_mode = STREAM_OFF;
    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
    wait_quiet();
    $display("saturation: pinned at %0d after %0d cycles", model.count_of(hot_fingerprint), cycle - start_cycle);
    if (model.count_of(hot_fingerprint) != int'(COUNT_MAX))
      fail("the model did not reach the saturated count");
    every_opcode(hot_fingerprint);
    for (int i = 0; i < 4; i++) begin
      send(0, OP_DECREMENT, hot_fingerprint);
      send(1, OP_INCREMENT, hot_fingerprint);
    end
    send(0, OP_DECREMENT, neighbour);
    send(1, OP_LOOKUP, hot_fingerprint);
    wait_quiet();

    // A corrected error in a pinned record. PINNED writes the corrected
    // record back, so the lookup that follows counts nothing more.
    send(0, OP_INSERT, neighbour);
    arm_injection(1, 0, 3 % banks, 10);
    send(0, OP_INCREMENT, neighbour);
    expect_after_injection();
    spaced(OP_INCREMENT, hot_fingerprint, 1);
    spaced(OP_LOOKUP, hot_fingerprint, 2);
    check_counters();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic register_traffic(int accesses);
    logic [11:0] readable [7];
    logic [31:0] data;
    readable = '{REG_ID, REG_ENABLE, REG_CLEAR, REG_INJECT, REG_CORRECTED, REG_UNCORRECTABLE, REG_TAG_ERRORS};
    for (int i = 0; i < accesses; i++) begin
      case (below(6))
        0:       reg_write(REG_ENABLE, chance(60) ? 32'h7 : 32'(below(8)));
        1:       reg_write(REG_INJECT, random32() & INJECT_FIELDS);
        2:       expect_error(chance(50), 12'(below(4096) | 1), random32(), SIZE_WORD);
        default: reg_check(readable[below(7)]);
      endcase
      repeat (below(30)) @(posedge hclk);
    end
    reg_write(REG_ENABLE, 32'h7);
  endtask

  task automatic test_random();
    int bank;
    int bucket;
    tag_pool_size = seed % 2 == 1 ? 24 : 1 << TAG_BITS;
    board.set_pool(tag_pool_size);

    // Crowded buckets, so that FULL and the first free way are reached often
    random_set.delete();
    for (int i = 0; i < 10; i++) begin
      bank   = below(banks);
      bucket = below(256);
      for (int k = 0; k < 6; k++)
        random_set.push_back(make_fingerprint(bank, bucket));
    end
    for (int i = 0; i < 200; i++)
      random_set.push_back(make_fingerprint(below(banks), below(256)));
    random_set.push_back('0);
    random_set.push_back('1);

    stream_mode = STREAM_RANDOM;
    withdraw_percent = 10;
    for (int phase = 0; phase < 8; phase++) begin
      stream_valid_percent = 40 + below(61);
      rsp_ready_percent[0] = chance(20) ? 0 : 30 + below(71);
      rsp_ready_percent[1] = chance(20) ? 0 : 30 + below(71);
      free_ready_percent   = chance(25) ? 0 : 20 + below(81);
      fork
        wait_cycles(900);
        register_traffic(3);
      join
      if (phase == 4) begin
        set_backpressure(60, 60);
        reg_write(REG_CLEAR, 32'h1);
        wait_clear_done();
      end
    end
    stream_mode = STREAM_OFF;
    withdraw_percent = 0;
    for (int p = 0; p < 2; p++)
      port_queue[p].delete();
    set_backpressure(100, 100);
    wait_quiet();
    look_up_all(random_set);
    check_offers_held();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each run is a process of its own, which keeps the simulator's code small
  localparam int RUNS = 11;
  localparam string RUN_NAMES [RUNS] = '{"workload", "latency", "hazards", "hotspot", "errors", "backpressure",
                                         "clear", "registers", "resets", "saturation", "random"};

  int selected = -1;
  bit run_done = 0;

  initial begin : main
    logic [31:0] id;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    board.verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "saturation": cycle_limit = 1_600_000;
      "workload":   cycle_limit = 40_000;
      default:      cycle_limit = 150_000;
    endcase
    if (test_name == "backpressure")
      age_limit = 6000;

    if ($value$plusargs("memory_image=%s", image_file)) begin
      image_file = {"tests/cases/", image_file, ".txt"};
      read_image();
    end

    initial_reset();
    if (image_file != "" && $realtime >= image_load_ns)
      fail($sformatf("the table clear after reset ended at %0.1f ns, after the memory image was loaded at %0.1f ns",
                     $realtime, image_load_ns));
    reg_read(REG_ID, id);
    banks = int'(id[23:16]);
    if (banks < 1 || banks > MAX_BANKS) begin
      fail($sformatf("ID reads %08h, with no usable bank count", id));
      banks = 6;
    end
    model.banks = banks;
    reg_check(REG_ID);
    $display("test %s, seed %0d, %0d banks, core period %0.4f ns", test_name, seed, banks, core_period_ns);

    foreach (RUN_NAMES[i])
      if (RUN_NAMES[i] == test_name)
        selected = i;
    if (selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
    wait (run_done);
    finish_run();
  end

  initial begin wait (selected == 0);  test_workload();     run_done = 1; end
  initial begin wait (selected == 1);  test_latency();      run_done = 1; end
  initial begin wait (selected == 2);  test_hazards();      run_done = 1; end
  initial begin wait (selected == 3);  test_hotspot();      run_done = 1; end
  initial begin wait (selected == 4);  test_errors();       run_done = 1; end
  initial begin wait (selected == 5);  test_backpressure(); run_done = 1; end
  initial begin wait (selected == 6);  test_clear();        run_done = 1; end
  initial begin wait (selected == 7);  test_registers();    run_done = 1; end
  initial begin wait (selected == 8);  test_resets();       run_done = 1; end
  initial begin wait (selected == 9);  test_saturation();   run_done = 1; end
  initial begin wait (selected == 10); test_random();       run_done = 1; end

endmodule
