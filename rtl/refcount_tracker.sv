// ----------------------------------------------------------------------------
// refcount_tracker.sv    Top level of the reference-count tracker
// ----------------------------------------------------------------------------

module refcount_tracker
  import refcount_pkg::*;
#(
  parameter int BANKS = 6
) (
  // Clocks and resets
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // Command port 0
  input  logic                        cmd0_valid,
  output logic                        cmd0_ready,
  input  logic [3:0]                  cmd0_opcode,
  input  logic [FINGERPRINT_BITS-1:0] cmd0_fingerprint,
  input  logic [EXTENT_BITS-1:0]      cmd0_extent,
  input  logic [TAG_BITS-1:0]         cmd0_tag,

  // Command port 1
  input  logic                        cmd1_valid,
  output logic                        cmd1_ready,
  input  logic [3:0]                  cmd1_opcode,
  input  logic [FINGERPRINT_BITS-1:0] cmd1_fingerprint,
  input  logic [EXTENT_BITS-1:0]      cmd1_extent,
  input  logic [TAG_BITS-1:0]         cmd1_tag,

  // Response port 0
  output logic                        rsp0_valid,
  input  logic                        rsp0_ready,
  output logic [TAG_BITS-1:0]         rsp0_tag,
  output logic [3:0]                  rsp0_status,
  output logic [EXTENT_BITS-1:0]      rsp0_extent,
  output logic [COUNT_BITS-1:0]       rsp0_count,

  // Response port 1
  output logic                        rsp1_valid,
  input  logic                        rsp1_ready,
  output logic [TAG_BITS-1:0]         rsp1_tag,
  output logic [3:0]                  rsp1_status,
  output logic [EXTENT_BITS-1:0]      rsp1_extent,
  output logic [COUNT_BITS-1:0]       rsp1_count,

  // Free-command port
  output logic                        free_valid,
  input  logic                        free_ready,
  output logic [EXTENT_BITS-1:0]      free_extent,
  output logic [TAG_BITS-1:0]         free_tag,

  // AHB-Lite slave
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  // Scan
  input  logic                        scan_en,
  input  logic [8:0]                  scan_in,
  output logic [8:0]                  scan_out
);

endmodule
