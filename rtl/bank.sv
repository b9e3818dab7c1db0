// ----------------------------------------------------------------------------
// bank.sv    One bank: queues, hazard check, macros and update
// ----------------------------------------------------------------------------

module bank
  import refcount_pkg::*;
#(
  parameter int BANK_INDEX  = 0,
  parameter int RSP_CREDITS = 8,
  parameter int FREE_CREDITS = 2
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            scan_en,

  // Commands straight from the port registers; lane 0 is older
  input  logic [1:0]      cmd_valid,
  input  command_t        cmd_word [2],
  output logic [1:0]      cmd_credit,

  // Responses to this bank's egress buffer, driven from flip-flops; lane 0 is older
  output logic [1:0]      rsp_valid,
  output response_t       rsp_word [2],
  input  logic [1:0]      rsp_credit,

  // Free commands to the free egress, driven from flip-flops
  output logic            free_valid,
  output free_t           free_word,
  input  logic            free_credit,

  // Control
  input  logic            scrub_enable,
  input  logic            sweep_start,
  output logic            idle,
  output logic            sweep_busy,

  // Error injection
  input  logic            inject_arm,
  input  logic            inject_record,
  input  logic            inject_double,
  input  logic [6:0]      inject_bit,
  output logic            inject_done,

  // Error events, one bit per response lane
  output logic [1:0]      event_corrected,
  output logic [1:0]      event_uncorrectable,
  output logic [1:0]      event_tag_error
);

endmodule
