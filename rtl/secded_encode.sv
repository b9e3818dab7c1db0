// ----------------------------------------------------------------------------
// secded_encode.sv    Extended Hamming encoder for one record
// ----------------------------------------------------------------------------

// Codeword bit 0 is the overall parity, bits 1, 2, 4 .. 32 are the Hamming
// checks, and the 57 data bits fill the other positions in ascending order.
// The all-zero record encodes to the all-zero codeword.
module secded_encode
  import bank_pkg::*;
(
  input  logic [RECORD_BITS-1:0]   data,
  output logic [CODEWORD_BITS-1:0] codeword
);

  function automatic int data_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int p = 3; p < CODEWORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

  logic [CODEWORD_BITS-1:0] spread;
  logic [5:0]               check;
  logic                     overall;

  // Data into place
  always_comb begin
    spread = '0;
    for (int i = 0; i < RECORD_BITS; i++) begin
      spread[data_position(i)] = data[i];
    end
  end

  // Hamming checks
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      check[c] = 1'b0;
      for (int p = 3; p < CODEWORD_BITS; p++) begin
        if (((p >> c) & 1) == 1) begin
          check[c] = check[c] ^ spread[p];
        end
      end
    end
  end

  // The overall parity is taken straight from the data bits whose position
  // has an even number of ones, which equals the sum over the whole word
  // without waiting for the checks
  always_comb begin
    overall = 1'b0;
    for (int p = 3; p < CODEWORD_BITS; p++) begin
      if (($countones(p) % 2) == 0) begin
        overall = overall ^ spread[p];
      end
    end
  end

  always_comb begin
    codeword = spread;
    for (int c = 0; c < 6; c++) begin
      codeword[1 << c] = check[c];
    end
    codeword[0] = overall;
  end

endmodule
