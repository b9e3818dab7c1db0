// ----------------------------------------------------------------------------
// sram_256x128_written_data.sv    Macro wrapper that drives write data only when written
// ----------------------------------------------------------------------------

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // The macro stores wd_in only with ce_in and we_in high, so the pins are
  // zeroed otherwise and a proof compares only the data that is written
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write ? write_data : 128'd0),
    .rd_out  (read_data)
  );

endmodule
