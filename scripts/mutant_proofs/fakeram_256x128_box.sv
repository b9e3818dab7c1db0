// ----------------------------------------------------------------------------
// fakeram_256x128_box.sv    Macro as a box for the mutant proofs
// ----------------------------------------------------------------------------

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
