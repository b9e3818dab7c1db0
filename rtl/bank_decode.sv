// ----------------------------------------------------------------------------
// bank_decode.sv    Read and decode stages with tag match and record check
// ----------------------------------------------------------------------------

module bank_decode
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          issue_valid,
  input  stage_t                        issue_stage,

  // Macro read data, valid in the cycle after the read edge
  input  logic [127:0]                  tag_data [WAYS],
  input  logic [127:0]                  record_data [2],

  // Read register, seen by issue
  output logic                          read_valid,
  output logic                          read_update,
  output logic [FINGERPRINT_BITS-1:0]   read_fingerprint,
  output logic                          read_inject,

  // Decode register
  output logic                          decode_valid,
  output group_t                        decode_group,
  output logic                          decode_inject,
  output logic [2:0]                    decode_source,
  output view_t                         decode_view,
  output logic                          decode_corrected,
  output logic [CODEWORD_BITS-1:0]      decode_codewords [WAYS]
);

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  stage_t read_stage;
  logic   read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage <= issue_stage;
  end

  assign read_update      = read_valid && is_update(read_stage.group.opcode);
  assign read_fingerprint = read_stage.group.fingerprint;
  assign read_inject      = read_stage.inject;

  // --------------------------------------------------------------------------
  // Tag match and parity
  // --------------------------------------------------------------------------

  logic [KEY_BITS-1:0] key;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     parity_error;
  logic [WAYS-1:0]     match;

  assign key = read_stage.group.fingerprint[FINGERPRINT_BITS-1:BUCKET_BITS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_valid[w]    = tag_data[w][KEY_BITS];
    assign parity_error[w] = ^tag_data[w][KEY_BITS+1:0];
    assign match[w]        = way_valid[w] && (tag_data[w][KEY_BITS-1:0] == key);
  end

  // The record is chosen by the tag compare alone and the slower parity tree
  // only decides the hit, so a first matching way with bad parity is a miss
  logic [1:0] match_way;
  logic       hit;

  assign match_way = first_way(match);
  assign hit       = |match && !parity_error[match_way];

  // --------------------------------------------------------------------------
  // Record check
  // --------------------------------------------------------------------------

  logic [CODEWORD_BITS-1:0] codeword [WAYS];
  logic [5:0]               syndrome [WAYS];
  logic [WAYS-1:0]          odd;

  assign codeword[0] = record_data[0][63:0];
  assign codeword[1] = record_data[0][127:64];
  assign codeword[2] = record_data[1][63:0];
  assign codeword[3] = record_data[1][127:64];

  for (genvar w = 0; w < WAYS; w++) begin : g_syndrome
    secded_syndrome u_syndrome (
      .codeword (codeword[w]),
      .syndrome (syndrome[w]),
      .parity   (odd[w])
    );
  end

  // Only the matching way is corrected, and errors in other ways are left alone
  logic [RECORD_BITS-1:0] corrected;
  logic                   single;
  logic                   double;

  secded_correct u_correct (
    .codeword (codeword[match_way]),
    .syndrome (syndrome[match_way]),
    .parity   (odd[match_way]),
    .data     (corrected),
    .single   (single),
    .double   (double)
  );

  view_t view;

  always_comb begin
    view               = '0;
    view.hit           = hit;
    view.way           = hit ? match_way : first_way(~way_valid);
    view.free_ways     = ~way_valid;
    view.tag_error     = |parity_error;
    view.uncorrectable = hit && double;
    view.record        = record_t'(corrected);
  end

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------

  logic       decode_clk;
  logic [2:0] source;

  // Bypass source, one-hot: memory, modify register, write-history register
  assign source = {read_stage.from_history,
                   read_stage.from_modify,
                   !read_stage.from_modify && !read_stage.from_history};

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_group     <= read_stage.group;
    decode_inject    <= read_stage.inject;
    decode_source    <= source;
    decode_view      <= view;
    decode_corrected <= hit && single;
    decode_codewords <= codeword;
  end

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      read_valid   <= issue_valid;
      decode_valid <= read_valid;
    end
  end

endmodule
