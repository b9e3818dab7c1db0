// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with two distribution stages
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic sync_reset_n,
  output logic reset
);

  logic distribution_first;
  logic distribution_second;

  sync_cell u_sync (
    .clk      (clk),
    .clear_n  (reset_n_in),
    .data_in  (1'b1),
    .data_out (sync_reset_n)
  );

  always_ff @(posedge clk) begin
    distribution_first  <= ~sync_reset_n;
    distribution_second <= distribution_first;
  end

  assign reset = distribution_second;

endmodule
