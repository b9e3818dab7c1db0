// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv    Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

module reset_xcheck_tb;

  // The bench sets its own precision because the half period of the core
  // clock is below 1 ns and would round to zero delay at a 1 ns precision
  timeunit 1ns;
  timeprecision 1ps;

  import refcount_pkg::*;

  localparam int  BANKS          = 6;
  localparam real CORE_PERIOD_NS = 0.8333;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CLOCK_START_NS = 1.3;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real RESET_NS       = 10.0;
  localparam int  CLEAR_LIMIT    = 300;
  localparam int  IDLE_CYCLES    = 200;
  localparam int  ANSWER_LIMIT   = 40;
  localparam int  AHB_WAIT_LIMIT = 64;
  localparam int  TAIL_CYCLES    = 50;
  localparam int  REPORT_LIMIT   = 20;
  localparam real TIME_LIMIT_NS  = 5000.0;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_ENABLE   = 12'h004;
  localparam logic [31:0] ID_VALUE     = {8'h52, 8'(BANKS), 16'h0100};
  localparam logic [31:0] ENABLE_VALUE = 32'h0000_0007;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  localparam logic [FINGERPRINT_BITS-1:0] FINGERPRINT = 128'h3A5C_0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2;
  localparam logic [EXTENT_BITS-1:0]      EXTENT      = 36'h9_1234_5678;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  // Every input starts unknown, the clocks included
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  initial begin
    #(CLOCK_START_NS);
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(CLOCK_START_NS + HCLK_OFFSET_NS);
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  logic                        cmd0_valid;
  logic                        cmd0_ready;
  logic [3:0]                  cmd0_opcode;
  logic [FINGERPRINT_BITS-1:0] cmd0_fingerprint;
  logic [EXTENT_BITS-1:0]      cmd0_extent;
  logic [TAG_BITS-1:0]         cmd0_tag;
  logic                        cmd1_valid;
  logic                        cmd1_ready;
  logic [3:0]                  cmd1_opcode;
  logic [FINGERPRINT_BITS-1:0] cmd1_fingerprint;
  logic [EXTENT_BITS-1:0]      cmd1_extent;
  logic [TAG_BITS-1:0]         cmd1_tag;
  logic                        rsp0_valid;
  logic                        rsp0_ready;
  logic [TAG_BITS-1:0]         rsp0_tag;
  logic [3:0]                  rsp0_status;
  logic [EXTENT_BITS-1:0]      rsp0_extent;
  logic [COUNT_BITS-1:0]       rsp0_count;
  logic                        rsp1_valid;
  logic                        rsp1_ready;
  logic [TAG_BITS-1:0]         rsp1_tag;
  logic [3:0]                  rsp1_status;
  logic [EXTENT_BITS-1:0]      rsp1_extent;
  logic [COUNT_BITS-1:0]       rsp1_count;
  logic                        free_valid;
  logic                        free_ready;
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
  logic                        scan_en;
  logic [8:0]                  scan_in;
  logic [8:0]                  scan_out;

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  refcount_tracker #(
    .BANKS (BANKS)
  ) dut (.*);

  // ==========================================================================
  // Findings
  // ==========================================================================

  bit      in_reset = 1'b0;
  bit      released = 1'b0;
  longint  core_cycle = 0;
  longint  ahb_cycle = 0;
  int      failures = 0;
  int      unknown_samples = 0;
  int      ready_cycle = -1;
  int      unknown_count [string];
  realtime assert_time;
  realtime release_time;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("core cycle %0d, hclk cycle %0d: %s", core_cycle, ahb_cycle, text);
    end
  endfunction

  // Each output is reported at its first unknown sample and counted after
  function automatic void check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_count.exists(name)) begin
        unknown_count[name]++;
      end else begin
        unknown_count[name] = 1;
        fail($sformatf("%s is unknown (%h)", name, value));
      end
    end
  endfunction

  function automatic void check_value(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s is %h, expected %h", name, value, expected));
    end
  endfunction

  // ==========================================================================
  // Output checks, every cycle of each domain
  // ==========================================================================

  typedef struct {
    response_t word;
    longint    cycle;
  } taken_response_t;

  taken_response_t responses [$];
  free_t           frees [$];
  longint          accepted_at [logic [TAG_BITS-1:0]];

  // Values are read at the edge, before the design updates them, as a
  // receiver samples them
  always @(posedge core_clk) begin
    if (released) begin
      core_cycle++;
      check_known("cmd0_ready", 64'(cmd0_ready));
      check_known("cmd1_ready", 64'(cmd1_ready));
      check_known("rsp0_valid", 64'(rsp0_valid));
      check_known("rsp1_valid", 64'(rsp1_valid));
      check_known("free_valid", 64'(free_valid));
      if (ready_cycle < 0 && cmd0_ready === 1'b1 && cmd1_ready === 1'b1) begin
        ready_cycle = int'(core_cycle);
      end
      if (cmd0_valid === 1'b1 && cmd0_ready === 1'b1) begin
        accepted_at[cmd0_tag] = core_cycle;
      end
      if (cmd1_valid === 1'b1 && cmd1_ready === 1'b1) begin
        accepted_at[cmd1_tag] = core_cycle;
      end

      if (rsp0_valid === 1'b1) begin
        check_known("rsp0_tag", 64'(rsp0_tag));
        check_known("rsp0_status", 64'(rsp0_status));
        check_known("rsp0_extent", 64'(rsp0_extent));
        check_known("rsp0_count", 64'(rsp0_count));
        if (rsp0_ready === 1'b1) begin
          responses.push_back('{'{rsp0_tag, rsp0_status, rsp0_extent, rsp0_count}, core_cycle});
        end
      end

      if (rsp1_valid === 1'b1) begin
        check_known("rsp1_tag", 64'(rsp1_tag));
        check_known("rsp1_status", 64'(rsp1_status));
        check_known("rsp1_extent", 64'(rsp1_extent));
        check_known("rsp1_count", 64'(rsp1_count));
        if (rsp1_ready === 1'b1) begin
          responses.push_back('{'{rsp1_tag, rsp1_status, rsp1_extent, rsp1_count}, core_cycle});
        end
      end

      if (free_valid === 1'b1) begin
        check_known("free_extent", 64'(free_extent));
        check_known("free_tag", 64'(free_tag));
        if (free_ready === 1'b1) begin
          frees.push_back('{free_extent, free_tag});
        end
      end
    end else if (in_reset) begin
      check_value("cmd0_ready in reset", 64'(cmd0_ready), 64'd0);
      check_value("cmd1_ready in reset", 64'(cmd1_ready), 64'd0);
      check_value("rsp0_valid in reset", 64'(rsp0_valid), 64'd0);
      check_value("rsp1_valid in reset", 64'(rsp1_valid), 64'd0);
      check_value("free_valid in reset", 64'(free_valid), 64'd0);
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      ahb_cycle++;
      check_known("ahb_hreadyout", 64'(ahb_hreadyout));
      check_known("ahb_hresp", 64'(ahb_hresp));
    end else if (in_reset) begin
      check_value("ahb_hreadyout in reset", 64'(ahb_hreadyout), 64'd1);
      check_value("ahb_hresp in reset", 64'(ahb_hresp), 64'd0);
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Drives an address phase for the next rising edge, then idles the bus
  // through the data phase. Read data are checked when the read is OKAY.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                          output bit error, output int wait_states);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
    @(posedge hclk);
    if (ahb_hready !== 1'b1) begin
      fail($sformatf("address phase of the read of 0x%03h met hready %b", address, ahb_hready));
    end

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;

    wait_states = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      wait_states++;
      if (wait_states > AHB_WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h not done after %0d wait states", address, wait_states));
        break;
      end
    end

    error = ahb_hresp === 1'b1;
    data  = ahb_hrdata;
    if (!error) begin
      check_known($sformatf("ahb_hrdata of the read of 0x%03h", address), 64'(data));
    end
    @(negedge hclk);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    int          wait_states;

    ahb_read(address, data, error, wait_states);
    if (error) begin
      fail($sformatf("read of 0x%03h answered ERROR", address));
    end else begin
      check_value($sformatf("read of 0x%03h", address), 64'(data), 64'(expected));
    end
    $display("read 0x%03h: %s 0x%08h, %0d wait states", address, error ? "ERROR" : "OKAY", data,
             wait_states);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic idle_port(input int port);
    if (port == 0) begin
      cmd0_valid       = 1'b0;
      cmd0_opcode      = 'x;
      cmd0_fingerprint = 'x;
      cmd0_extent      = 'x;
      cmd0_tag         = 'x;
    end else begin
      cmd1_valid       = 1'b0;
      cmd1_opcode      = 'x;
      cmd1_fingerprint = 'x;
      cmd1_extent      = 'x;
      cmd1_tag         = 'x;
    end
  endtask

  // Offers one command on each port from the next falling edge and fails
  // unless both are accepted on the same edge, which fixes their order
  task automatic offer_pair(input command_t first, input command_t second);
    bit taken [2];
    int waited;

    @(negedge core_clk);
    cmd0_valid       = 1'b1;
    cmd0_opcode      = first.opcode;
    cmd0_fingerprint = first.fingerprint;
    cmd0_extent      = first.extent;
    cmd0_tag         = first.tag;
    cmd1_valid       = 1'b1;
    cmd1_opcode      = second.opcode;
    cmd1_fingerprint = second.fingerprint;
    cmd1_extent      = second.extent;
    cmd1_tag         = second.tag;

    taken  = '{1'b0, 1'b0};
    waited = 0;
    while (!(taken[0] && taken[1]) && waited < ANSWER_LIMIT) begin
      @(posedge core_clk);
      if (cmd0_valid && cmd0_ready === 1'b1) begin
        taken[0] = 1'b1;
      end
      if (cmd1_valid && cmd1_ready === 1'b1) begin
        taken[1] = 1'b1;
      end
      if (taken[0] != taken[1]) begin
        fail("the two commands were not accepted on the same edge");
      end
      @(negedge core_clk);
      if (taken[0]) begin
        idle_port(0);
      end
      if (taken[1]) begin
        idle_port(1);
      end
      waited++;
    end

    if (!(taken[0] && taken[1])) begin
      fail($sformatf("commands not accepted after %0d cycles", waited));
      idle_port(0);
      idle_port(1);
    end
  endtask

  task automatic expect_response(input logic [TAG_BITS-1:0] tag, input logic [3:0] status,
                                 input logic [EXTENT_BITS-1:0] extent,
                                 input logic [COUNT_BITS-1:0] count);
    int found[$];

    found = responses.find_first_index(item) with (item.word.tag === tag);
    if (found.size() == 0) begin
      fail($sformatf("no response with tag 0x%03h", tag));
      return;
    end
    check_value($sformatf("status of tag 0x%03h", tag), 64'(responses[found[0]].word.status), 64'(status));
    check_value($sformatf("extent of tag 0x%03h", tag), 64'(responses[found[0]].word.extent), 64'(extent));
    check_value($sformatf("count of tag 0x%03h", tag), 64'(responses[found[0]].word.count), 64'(count));
    $display("response tag 0x%03h: status %0d extent 0x%09h count %0d, taken %0d cycles after acceptance",
             tag, responses[found[0]].word.status, responses[found[0]].word.extent,
             responses[found[0]].word.count,
             accepted_at.exists(tag) ? responses[found[0]].cycle - accepted_at[tag] : -1);
    responses.delete(found[0]);
  endtask

  task automatic wait_answers(input int count, input int free_count);
    int waited;

    waited = 0;
    while ((responses.size() < count || frees.size() < free_count) && waited < ANSWER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    if (responses.size() != count || frees.size() != free_count) begin
      fail($sformatf("%0d responses and %0d free commands after %0d cycles, expected %0d and %0d",
                     responses.size(), frees.size(), waited, count, free_count));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    bit          error;
    int          wait_states;

    // Both resets asserted together on a falling hclk edge and released
    // after exactly their minimum length, on a falling edge again
    wait (hclk === 1'b0);
    @(negedge hclk);
    core_rst_n   = 1'b0;
    hresetn      = 1'b0;
    assert_time  = $realtime;
    scan_en      = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = TRANS_IDLE;
    fork
      begin
        @(posedge core_clk);
        in_reset = 1'b1;
      end
    join_none

    #(RESET_NS);
    rsp0_ready   = 1'b1;
    rsp1_ready   = 1'b1;
    free_ready   = 1'b1;
    idle_port(0);
    idle_port(1);
    core_rst_n   = 1'b1;
    hresetn      = 1'b1;
    release_time = $realtime;
    in_reset     = 1'b0;
    released     = 1'b1;
    $display("resets asserted at %0.3f ns and released at %0.3f ns, after %0.3f ns",
             assert_time, release_time, release_time - assert_time);

    // A read in the first hclk cycle after release is held and then
    // completed, or answered ERROR while the core domain is still in reset
    ahb_read(REG_ID, data, error, wait_states);
    if (!error) begin
      check_value("first read of ID", 64'(data), 64'(ID_VALUE));
    end
    $display("first read 0x%03h after release: %s 0x%08h, %0d wait states", REG_ID,
             error ? "ERROR" : "OKAY", data, wait_states);

    // Table clear after the core reset
    wait (ready_cycle >= 0 || core_cycle > CLEAR_LIMIT);
    if (ready_cycle < 0) begin
      fail($sformatf("command ports not ready %0d core cycles after release", CLEAR_LIMIT));
    end else begin
      $display("command ports ready %0d core cycles after release", ready_cycle);
    end

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge hclk);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_ENABLE, ENABLE_VALUE);

    // Port 0 inserts, port 1 looks the same fingerprint up on the same edge
    offer_pair('{OP_INSERT, FINGERPRINT, EXTENT, 12'h011}, '{OP_LOOKUP, FINGERPRINT, 'x, 12'h012});
    wait_answers(2, 0);
    expect_response(12'h011, ST_INSERTED, EXTENT, 20'd1);
    expect_response(12'h012, ST_HIT, EXTENT, 20'd1);

    // Port 0 looks up, port 1 frees the entry
    offer_pair('{OP_LOOKUP, FINGERPRINT, 'x, 12'h021}, '{OP_DECREMENT, FINGERPRINT, 'x, 12'h022});
    wait_answers(2, 1);
    expect_response(12'h021, ST_HIT, EXTENT, 20'd1);
    expect_response(12'h022, ST_FREED, EXTENT, 20'd0);
    if (frees.size() > 0) begin
      check_value("free_extent", 64'(frees[0].extent), 64'(EXTENT));
      check_value("free_tag", 64'(frees[0].tag), 64'(12'h022));
      $display("free command: extent 0x%09h tag 0x%03h", frees[0].extent, frees[0].tag);
      frees.delete(0);
    end

    repeat (TAIL_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (responses.size() != 0 || frees.size() != 0) begin
      fail($sformatf("%0d responses and %0d free commands beyond those expected", responses.size(),
                     frees.size()));
    end

    $display("checked %0d core cycles and %0d hclk cycles after release, %0d unknown samples",
             core_cycle, ahb_cycle, unknown_samples);
    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d samples", name, unknown_count[name]);
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("RESET XCHECK FAIL: %0d findings", failures);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $error("RESET XCHECK FAIL: not done after %0.0f ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
