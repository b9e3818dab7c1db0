// ----------------------------------------------------------------------------
// secded_syndrome.sv    Syndrome and overall parity of one codeword
// ----------------------------------------------------------------------------

module secded_syndrome
  import bank_pkg::*;
(
  input  logic [CODEWORD_BITS-1:0] codeword,
  output logic [5:0]               syndrome,
  output logic                     parity
);

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      syndrome[c] = 1'b0;
      for (int p = 1; p < CODEWORD_BITS; p++) begin
        if (((p >> c) & 1) == 1) begin
          syndrome[c] = syndrome[c] ^ codeword[p];
        end
      end
    end
  end

  assign parity = ^codeword;

endmodule
