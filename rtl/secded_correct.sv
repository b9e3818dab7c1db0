// ----------------------------------------------------------------------------
// secded_correct.sv    Single-error correction and double-error detection
// ----------------------------------------------------------------------------

module secded_correct
  import bank_pkg::*;
(
  input  logic [CODEWORD_BITS-1:0] codeword,
  input  logic [5:0]               syndrome,
  input  logic                     parity,
  output logic [RECORD_BITS-1:0]   data,
  output logic                     single,
  output logic                     double
);

  // An odd overall parity is taken as one error, at the position that the
  // syndrome names (position 0 is the parity bit itself)
  assign single = parity;
  assign double = !parity && (syndrome != 6'd0);

  always_comb begin
    int index;
    index = 0;
    for (int p = 3; p < CODEWORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[index] = codeword[p] ^ (single && (syndrome == 6'(p)));
        index++;
      end
    end
  end

endmodule
