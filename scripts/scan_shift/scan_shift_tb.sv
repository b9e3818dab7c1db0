// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;

  // Chain figures
  string       chain_file;
  int unsigned chain_length [CHAINS];
  bit          chain_inverts [CHAINS];
  string       chain_clock [CHAINS];
  int unsigned longest;
  int unsigned pattern_bits;
  int unsigned seed;
  real         period_ns;

  // Pattern and results
  bit          pattern [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  logic        shift_clock;
  logic        core_rst_n;
  logic        hresetn;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  // The functional inputs are held at 0, as the tester holds them
  refcount_tracker dut (
    .core_clk         (shift_clock),
    .core_rst_n       (core_rst_n),
    .hclk             (shift_clock),
    .hresetn          (hresetn),
    .cmd0_valid       (1'b0),
    .cmd0_ready       (),
    .cmd0_opcode      (4'd0),
    .cmd0_fingerprint (128'd0),
    .cmd0_extent      (36'd0),
    .cmd0_tag         (12'd0),
    .cmd1_valid       (1'b0),
    .cmd1_ready       (),
    .cmd1_opcode      (4'd0),
    .cmd1_fingerprint (128'd0),
    .cmd1_extent      (36'd0),
    .cmd1_tag         (12'd0),
    .rsp0_valid       (),
    .rsp0_ready       (1'b0),
    .rsp0_tag         (),
    .rsp0_status      (),
    .rsp0_extent      (),
    .rsp0_count       (),
    .rsp1_valid       (),
    .rsp1_ready       (1'b0),
    .rsp1_tag         (),
    .rsp1_status      (),
    .rsp1_extent      (),
    .rsp1_count       (),
    .free_valid       (),
    .free_ready       (1'b0),
    .free_extent      (),
    .free_tag         (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain list
  // --------------------------------------------------------------------------

  task automatic read_chains();
    int    file;
    int    index;
    int    length;
    int    inverts;
    string clock;
    bit    seen [CHAINS];
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN SHIFT ERROR: no +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT ERROR: cannot open %s", chain_file);
    end
    while (!$feof(file)) begin
      int fields;
      fields = $fscanf(file, "%d %d %d %s\n", index, length, inverts, clock);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || index < 0 || index >= CHAINS || length <= 0) begin
        $fatal(1, "SCAN SHIFT ERROR: unparsed line in %s", chain_file);
      end
      chain_length[index]  = length;
      chain_inverts[index] = inverts[0];
      chain_clock[index]   = clock;
      seen[index]          = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "SCAN SHIFT ERROR: chain %0d missing from %s", chain, chain_file);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  initial begin
    shift_clock = 1'b0;
    core_rst_n  = 1'b0;
    hresetn     = 1'b0;
    scan_in     = '0;

    read_chains();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end

    // The pattern is twice the longest chain and some, so that bits cross
    // every chain whole with the resets asserted and with them released
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 2 * longest + 256;
    end
    if (pattern_bits <= longest) begin
      $fatal(1, "SCAN SHIFT ERROR: pattern of %0d bits is not longer than the longest chain", pattern_bits);
    end
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      for (int unsigned bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    // Bit k enters on rising edge k and reaches scan_out on edge k + length - 1.
    // scan_in changes and scan_out is sampled just after the falling edge.
    foreach (pattern[chain]) begin
      scan_in[chain] = pattern[chain][0];
    end
    #(period_ns / 2.0);
    for (int unsigned edge_index = 0; edge_index < pattern_bits + longest; edge_index++) begin
      shift_clock = 1'b1;
      #(period_ns / 2.0);
      shift_clock = 1'b0;
      #(period_ns / 100.0);

      foreach (pattern[chain]) begin
        longint entered;
        entered = longint'(edge_index) - longint'(chain_length[chain]) + 1;
        if (entered >= 0 && entered < pattern_bits) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ chain_inverts[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = int'(edge_index);
            end
          end
        end
      end

      // The resets are held asserted for the first half and released for the second
      if (edge_index + 1 == pattern_bits / 2) begin
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
      end
      foreach (pattern[chain]) begin
        scan_in[chain] = (edge_index + 1 < pattern_bits) ? pattern[chain][edge_index + 1] : 1'b0;
      end
      #(period_ns / 2.0 - period_ns / 100.0);
    end

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic report();
    int unsigned total;
    total = 0;
    $display("Shift period %0.1f ns, scan_en 1, resets asserted for the first %0d edges, seed %0d",
             period_ns, pattern_bits / 2, seed);
    $display("%5s %9s %7s %7s %8s %10s %14s", "chain", "clock", "length", "shifted", "compared",
             "mismatches", "first mismatch");
    foreach (pattern[chain]) begin
      $display("%5d %9s %7d %7d %8d %10d %14s", chain, chain_clock[chain], chain_length[chain],
               pattern_bits, compared[chain], mismatches[chain],
               (first_mismatch[chain] < 0) ? "-" : $sformatf("edge %0d", first_mismatch[chain]));
      total += mismatches[chain];
      if (compared[chain] != pattern_bits) begin
        total++;
      end
    end
    if (total == 0) begin
      $display("SHIFT PASS");
    end else begin
      $fatal(1, "SHIFT FAIL: %0d wrong or missing bits", total);
    end
  endtask

endmodule
