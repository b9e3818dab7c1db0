// ----------------------------------------------------------------------------
// conflict_queue_in_bank.sv    Conflict queue under the bank's write rules
// ----------------------------------------------------------------------------

module conflict_queue_in_bank
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        probe_valid,
  input  logic [3:0]                  probe_opcode,
  input  logic [FINGERPRINT_BITS-1:0] probe_fingerprint,
  input  logic [EXTENT_BITS-1:0]      probe_extent,
  input  logic [TAG_BITS-1:0]         probe_tag,
  output logic                        bucket_hit,
  output logic                        combine_ok,
  output logic                        combine_at_head,
  output logic                        full,
  output logic                        empty,

  output logic                        head_valid,
  output group_t                      head_group,
  input  logic                        pop,

  input  logic                        append,
  input  logic                        combine
);

  // Writes as issue can make them
  logic combine_taken;
  logic append_taken;
  logic pop_taken;

  assign combine_taken = combine && combine_ok;
  assign append_taken  = append && !full && !combine_taken;
  assign pop_taken     = pop && head_valid;

  bank_conflict_queue u_conflict_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .probe_valid       (probe_valid),
    .probe_opcode      (probe_opcode),
    .probe_fingerprint (probe_fingerprint),
    .probe_extent      (probe_extent),
    .probe_tag         (probe_tag),
    .bucket_hit        (bucket_hit),
    .combine_ok        (combine_ok),
    .combine_at_head   (combine_at_head),
    .full              (full),
    .empty             (empty),
    .head_valid        (head_valid),
    .head_group        (head_group),
    .pop               (pop_taken),
    .append            (append_taken),
    .combine           (combine_taken)
  );

endmodule
