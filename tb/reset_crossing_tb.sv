// ----------------------------------------------------------------------------
// reset_crossing_tb.sv    Resets against the register bridge crossing
// ----------------------------------------------------------------------------

module reset_crossing_tb;

  // The core clock's half period is below 1 ns
  timeunit 1ns;
  timeprecision 1ps;

  import refcount_pkg::*;

  localparam int  BANKS          = 6;
  localparam real CORE_PERIOD_NS = 0.8333;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SAMPLE_NS      = 0.05;
  localparam real RESET_NS       = 10.0;
  localparam int  SWEEP_CYCLES   = 36;
  localparam int  AIMED_TRIALS   = 12;
  localparam int  READ_TRIES     = 40;
  localparam int  REPORT_LIMIT   = 20;
  localparam real TIME_LIMIT_NS  = 200000.0;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_ENABLE    = 12'h004;
  localparam logic [11:0] REG_INJECT    = 12'h00C;
  localparam logic [31:0] ID_VALUE      = {8'h52, 8'(BANKS), 16'h0100};
  localparam logic [31:0] ENABLE_RESET  = 32'h0000_0007;
  localparam logic [31:0] ENABLE_FIELDS = 32'h0000_0007;
  localparam logic [31:0] INJECT_RESET  = 32'h0000_0000;
  localparam logic [31:0] INJECT_FIELDS = 32'h0000_7F76;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  // Resets of a trial
  localparam int HOST_ALONE = 0;
  localparam int CORE_ALONE = 1;
  localparam int BOTH       = 2;

  // Moment of the reset in a trial
  localparam int AT_CORE_CYCLE   = 0;
  localparam int AT_ACCESS_VALID = 1;
  localparam int AT_ACKNOWLEDGE  = 2;
  localparam int AT_RANDOM       = 3;

  localparam string KIND_NAMES [3]   = '{"hresetn alone", "core_rst_n alone", "both resets"};
  localparam string MOMENT_NAMES [4] = '{"core cycle of the transfer", "access_valid cycle",
                                         "acknowledge held", "random time"};

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn    = 1'b1;

  // hclk low phase stretched once per trial, so the phase of the two clocks
  // drifts beyond the slow walk of their 3.0001 ratio
  real  hclk_stretch_ns = 0.0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0 + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
      hclk = 1'b0;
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

  refcount_tracker #(
    .BANKS (BANKS)
  ) dut (.*);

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
  // Findings
  // ==========================================================================

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("CROSSING ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Pseudo-random source, the same in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random32() % 10000) / 10000.0;
  endfunction

  // ==========================================================================
  // Crossing check
  // ==========================================================================

  // A bridge signal that one domain samples from the other may change only
  // in the time step of a rising edge of its own clock, or while its own
  // domain's reset pin is asserted
  realtime core_edge_at = -1.0;
  realtime hclk_edge_at = -1.0;
  bit      watching = 1'b0;
  longint  changes_seen = 0;
  int      crossing_faults [string];

  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(posedge hclk)
    hclk_edge_at = $realtime;

  function automatic void check_change(string name, bit core_domain);
    realtime edge_at;
    string   clock_name;
    if (!watching)
      return;
    changes_seen++;
    if (core_domain) begin
      edge_at    = core_edge_at;
      clock_name = "core_clk";
      if ($realtime == edge_at || core_rst_n === 1'b0)
        return;
    end else begin
      edge_at    = hclk_edge_at;
      clock_name = "hclk";
      if ($realtime == edge_at || hresetn === 1'b0)
        return;
    end
    if (!crossing_faults.exists(name))
      crossing_faults[name] = 0;
    crossing_faults[name]++;
    fail($sformatf("%s changed %0.3f ns after the last rising edge of %s, with core_rst_n %b and hresetn %b",
                   name, $realtime - edge_at, clock_name, core_rst_n, hresetn));
  endfunction

  always @(dut.u_register_bridge.request_synced)
    check_change("request_synced", 1'b1);

  always @(dut.u_register_bridge.access_valid)
    check_change("access_valid", 1'b1);

  always @(dut.u_register_bridge.acknowledge_synced)
    check_change("acknowledge_synced", 1'b0);

  always @(dut.u_register_bridge.response_valid)
    check_change("response_valid", 1'b0);

  always @(dut.u_register_bridge.request_ready)
    check_change("request_ready", 1'b0);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Values that the bench expects in the core domain
  logic [31:0] enable_value = ENABLE_RESET;
  logic [31:0] inject_value = INJECT_RESET;

  function automatic logic [31:0] reset_value(logic [11:0] address);
    return address == REG_ENABLE ? ENABLE_RESET : INJECT_RESET;
  endfunction

  function automatic logic [31:0] fields(logic [11:0] address);
    return address == REG_ENABLE ? ENABLE_FIELDS : INJECT_FIELDS;
  endfunction

  function automatic logic [31:0] current(logic [11:0] address);
    return address == REG_ENABLE ? enable_value : inject_value;
  endfunction

  function automatic void set_current(logic [11:0] address, logic [31:0] value);
    if (address == REG_ENABLE)
      enable_value = value;
    else
      inject_value = value;
  endfunction

  // Reads until the core domain answers, which it refuses while in reset
  task automatic read_settled(logic [11:0] address, output logic [31:0] data, output bit answered);
    int result;
    int tries;
    tries = 0;
    do begin
      u_ahb.access(0, address, 32'h0, SIZE_WORD, data, result);
      tries++;
    end while (result != AHB_OKAY && tries < READ_TRIES);
    answered = result == AHB_OKAY;
    if (!answered)
      fail($sformatf("register %03h still refused after %0d reads", address, READ_TRIES));
  endtask

  task automatic write_checked(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    int result;
    bit answered;
    u_ahb.access(1, address, value, SIZE_WORD, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of %08h to register %03h with no reset answered %0d", value, address, result));
    read_settled(address, data, answered);
    if (answered && data !== value)
      fail($sformatf("register %03h reads %08h after a write of %08h with no reset", address, data, value));
    set_current(address, value);
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int     trials [3][4];
  int     aimed_hits [3][4];
  int     results [3][3];
  int     taken_new [3];
  int     kept_old [3];
  realtime reset_at;

  task automatic pulse(int kind);
    real length_ns;
    length_ns = RESET_NS + random_ns(0.0, 10.0);
    reset_at = $realtime;
    if (kind != CORE_ALONE)
      hresetn = 1'b0;
    if (kind != HOST_ALONE)
      core_rst_n = 1'b0;
    #(length_ns);
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Waits for the chosen moment of the transfer and asserts the resets
  task automatic reset_in_transfer(int kind, int moment, int offset);
    int waited;
    case (moment)
      AT_CORE_CYCLE: begin
        @(negedge hclk);
        #(offset * CORE_PERIOD_NS + random_ns(0.0, CORE_PERIOD_NS));
      end
      AT_ACCESS_VALID: begin
        // Late in the one core cycle in which the access is offered, up to
        // a few tens of picoseconds before the edge that captures it
        waited = 0;
        while (dut.u_register_bridge.access_valid !== 1'b1 && waited < 100) begin
          @(negedge core_clk);
          waited++;
        end
        if (offset % 2 == 0)
          #(CORE_PERIOD_NS / 2.0 - random_ns(0.005, 0.08));
        else
          #(random_ns(0.0, CORE_PERIOD_NS / 2.0));
      end
      AT_ACKNOWLEDGE: begin
        waited = 0;
        while (dut.u_register_bridge.acknowledge_synced !== 1'b1 && waited < 100) begin
          @(negedge hclk);
          waited++;
        end
        repeat (below(2))
          @(negedge hclk);
        if (offset % 2 == 0)
          #(HCLK_PERIOD_NS / 2.0 - random_ns(0.005, 0.08));
        else
          #(random_ns(0.0, HCLK_PERIOD_NS / 2.0));
      end
      default:
        #(random_ns(0.0, 30.0));
    endcase
    if (moment == AT_ACCESS_VALID && dut.u_register_bridge.access_valid === 1'b1)
      aimed_hits[kind][moment]++;
    if (moment == AT_ACKNOWLEDGE && dut.u_register_bridge.acknowledge_synced === 1'b1)
      aimed_hits[kind][moment]++;
    pulse(kind);
  endtask

  // One register access met by the chosen resets. Afterwards the register
  // must hold its old or reset value or the whole new one, the other one
  // must be unchanged (hresetn alone) or reset, and the bridge must carry
  // the next write exactly.
  task automatic trial(int kind, int moment, int offset);
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] previous;
    logic [31:0] other_previous;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] read_back;
    bit          write;
    bit          answered;
    int          result;
    bit          fits;

    target         = below(2) == 0 ? REG_ENABLE : REG_INJECT;
    other          = target == REG_ENABLE ? REG_INJECT : REG_ENABLE;
    write          = below(4) != 0;
    previous       = current(target);
    other_previous = current(other);
    written        = ~previous & fields(target);
    trials[kind][moment]++;

    repeat (2 + below(4))
      @(posedge hclk);
    hclk_stretch_ns = random_ns(0.0, CORE_PERIOD_NS);
    @(posedge hclk);

    fork
      u_ahb.access(write, target, written, SIZE_WORD, data, result);
      reset_in_transfer(kind, moment, offset);
    join
    results[kind][result > AHB_ABORTED ? AHB_ABORTED : result]++;
    repeat (8)
      @(posedge hclk);

    // A read that completed returns what the core domain held
    if (!write && result == AHB_OKAY && data !== previous && !(kind != HOST_ALONE && data === reset_value(target)))
      fail($sformatf("%s, %s: read of %03h returned %08h, held %08h",
                     KIND_NAMES[kind], MOMENT_NAMES[moment], target, data, previous));

    // Whole write or none
    read_settled(target, read_back, answered);
    if (answered) begin
      fits = kind == HOST_ALONE ? read_back === previous : read_back === reset_value(target);
      if (write && read_back === written) begin
        fits = 1;
        taken_new[kind]++;
      end else if (write) begin
        kept_old[kind]++;
      end
      if (write && kind == HOST_ALONE && result == AHB_OKAY && read_back !== written)
        fits = 0;
      if (!fits)
        fail($sformatf("%s, %s: register %03h reads %08h after a %s of %08h, held %08h before",
                       KIND_NAMES[kind], MOMENT_NAMES[moment], target, read_back,
                       write ? "write" : "read", written, previous));
      set_current(target, read_back);
    end

    // hresetn alone leaves the core domain's registers as they were
    read_settled(other, read_back, answered);
    if (answered) begin
      if (read_back !== (kind == HOST_ALONE ? other_previous : reset_value(other)))
        fail($sformatf("%s, %s: untouched register %03h reads %08h, held %08h before",
                       KIND_NAMES[kind], MOMENT_NAMES[moment], other, read_back, other_previous));
      set_current(other, read_back);
    end
    read_settled(REG_ID, read_back, answered);
    if (answered && read_back !== ID_VALUE)
      fail($sformatf("ID reads %08h after %s", read_back, KIND_NAMES[kind]));

    write_checked(target, ~current(target) & fields(target));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    bit          answered;

    #1.0;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #(2.0 * RESET_NS);
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    repeat (20)
      @(posedge hclk);
    read_settled(REG_ID, data, answered);
    if (answered && data !== ID_VALUE)
      fail($sformatf("ID reads %08h after the first reset", data));
    watching = 1'b1;

    // Every core cycle of a transfer, then the aimed moments and random times
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < SWEEP_CYCLES; offset++)
        trial(kind, AT_CORE_CYCLE, offset);
    for (int round = 0; round < AIMED_TRIALS; round++)
      for (int kind = 0; kind < 3; kind++)
        for (int moment = AT_ACCESS_VALID; moment <= AT_RANDOM; moment++)
          trial(kind, moment, round);
    watching = 1'b0;

    for (int kind = 0; kind < 3; kind++) begin
      $display("trials: %s, %0d in the transfer sweep, %0d of %0d met access_valid high, %0d of %0d met the acknowledge held, %0d at random",
               KIND_NAMES[kind], trials[kind][AT_CORE_CYCLE],
               aimed_hits[kind][AT_ACCESS_VALID], trials[kind][AT_ACCESS_VALID],
               aimed_hits[kind][AT_ACKNOWLEDGE], trials[kind][AT_ACKNOWLEDGE], trials[kind][AT_RANDOM]);
      $display("results: %s, %0d OKAY, %0d ERROR, %0d abandoned, %0d writes taken and %0d not taken",
               KIND_NAMES[kind], results[kind][AHB_OKAY], results[kind][AHB_ERROR], results[kind][AHB_ABORTED],
               taken_new[kind], kept_old[kind]);
    end
    for (int kind = 0; kind < 3; kind++)
      for (int moment = AT_ACCESS_VALID; moment <= AT_ACKNOWLEDGE; moment++)
        if (aimed_hits[kind][moment] == 0)
          fail($sformatf("no trial of %s met the %s", KIND_NAMES[kind], MOMENT_NAMES[moment]));
    if (changes_seen == 0)
      fail("the crossing signals never changed");
    foreach (crossing_faults[name])
      $display("crossing: %s changed off its clock edge %0d times", name, crossing_faults[name]);
    $display("crossing: %0d changes of the bridge signals checked", changes_seen);
    if (u_ahb.protocol_errors != 0)
      fail($sformatf("%0d AHB protocol errors", u_ahb.protocol_errors));

    if (failures == 0) begin
      $display("RESET CROSSING PASS");
    end else begin
      $display("RESET CROSSING FAIL: %0d findings", failures);
      $error("reset crossing check failed");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("RESET CROSSING FAIL: not done after %0.0f ns", TIME_LIMIT_NS);
    $error("reset crossing check timed out");
    $finish;
  end

endmodule
