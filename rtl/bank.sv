// ----------------------------------------------------------------------------
// bank.sv    One bank: queues, hazard check, macros and update
// ----------------------------------------------------------------------------

module bank
  import refcount_pkg::*;
  import bank_pkg::*;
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
  output logic            rsp_prompt,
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

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  logic     queue_valid;
  command_t queue_word;
  logic     queue_pop;
  logic     queue_empty;

  bank_input_queue u_input_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (cmd_valid),
    .push_word  (cmd_word),
    .head_valid (queue_valid),
    .head_word  (queue_word),
    .pop        (queue_pop),
    .credit     (cmd_credit),
    .empty      (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Conflict queue
  // --------------------------------------------------------------------------

  logic   conflict_bucket_hit;
  logic   conflict_combine_ok;
  logic   conflict_combine_at_head;
  logic   conflict_full;
  logic   conflict_empty;
  logic   conflict_valid;
  group_t conflict_head;
  logic   conflict_pop;
  logic   conflict_append;
  logic   conflict_combine;

  bank_conflict_queue u_conflict_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .probe_valid       (queue_valid),
    .probe_opcode      (queue_word.opcode),
    .probe_fingerprint (queue_word.fingerprint),
    .probe_extent      (queue_word.extent),
    .probe_tag         (queue_word.tag),
    .bucket_hit        (conflict_bucket_hit),
    .combine_ok        (conflict_combine_ok),
    .combine_at_head   (conflict_combine_at_head),
    .full              (conflict_full),
    .empty             (conflict_empty),
    .head_valid        (conflict_valid),
    .head_group        (conflict_head),
    .pop               (conflict_pop),
    .append            (conflict_append),
    .combine           (conflict_combine)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic                        issue_valid;
  stage_t                      issue_stage;
  logic                        read_valid;
  logic                        read_update;
  logic [FINGERPRINT_BITS-1:0] read_fingerprint;
  logic                        read_inject;
  logic                        decode_valid;
  group_t                      decode_group;
  logic                        decode_inject;
  logic [2:0]                  decode_source;
  view_t                       decode_view;
  logic                        decode_corrected;
  logic [CODEWORD_BITS-1:0]    decode_codewords [WAYS];
  logic                        scrub_request;
  logic [FINGERPRINT_BITS-1:0] scrub_fingerprint;
  logic                        scrub_pending;
  logic                        free_return;
  logic                        inject_used;
  logic                        pipeline_empty;

  bank_issue #(
    .RSP_CREDITS  (RSP_CREDITS),
    .FREE_CREDITS (FREE_CREDITS)
  ) u_issue (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .queue_valid              (queue_valid),
    .queue_word               (queue_word),
    .queue_pop                (queue_pop),
    .conflict_valid           (conflict_valid),
    .conflict_head            (conflict_head),
    .conflict_bucket_hit      (conflict_bucket_hit),
    .conflict_combine_ok      (conflict_combine_ok),
    .conflict_combine_at_head (conflict_combine_at_head),
    .conflict_full            (conflict_full),
    .conflict_pop             (conflict_pop),
    .conflict_append          (conflict_append),
    .conflict_combine         (conflict_combine),
    .read_update              (read_update),
    .read_fingerprint         (read_fingerprint),
    .read_inject              (read_inject),
    .decode_update            (decode_valid && is_update(decode_group.opcode)),
    .scrub_request            (scrub_request),
    .scrub_fingerprint        (scrub_fingerprint),
    .scrub_pending            (scrub_pending),
    .rsp_credit               (rsp_credit),
    .free_credit              (free_credit),
    .free_return              (free_return),
    .hold                     (sweep_busy),
    .inject_arm               (inject_arm),
    .inject_used              (inject_used),
    .issue_valid              (issue_valid),
    .issue_stage              (issue_stage)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [BUCKET_BITS-1:0] address;
  logic [WAYS-1:0]        tag_enable;
  logic [WAYS-1:0]        tag_write;
  logic [127:0]           tag_write_data;
  logic [1:0]             record_enable;
  logic [1:0]             record_write;
  logic [127:0]           record_write_data;
  logic [127:0]           tag_data [WAYS];
  logic [127:0]           record_data [2];

  sram_256x128 u_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[0])
  );

  sram_256x128 u_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[1])
  );

  sram_256x128 u_tag2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[2])
  );

  sram_256x128 u_tag3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_data[3])
  );

  sram_256x128 u_record0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (record_enable[0]),
    .write      (record_write[0]),
    .address    (address),
    .write_data (record_write_data),
    .read_data  (record_data[0])
  );

  sram_256x128 u_record1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (record_enable[1]),
    .write      (record_write[1]),
    .address    (address),
    .write_data (record_write_data),
    .read_data  (record_data[1])
  );

  // --------------------------------------------------------------------------
  // Read and decode
  // --------------------------------------------------------------------------

  bank_decode u_decode (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_stage      (issue_stage),
    .tag_data         (tag_data),
    .record_data      (record_data),
    .read_valid       (read_valid),
    .read_update      (read_update),
    .read_fingerprint (read_fingerprint),
    .read_inject      (read_inject),
    .decode_valid     (decode_valid),
    .decode_group     (decode_group),
    .decode_inject    (decode_inject),
    .decode_source    (decode_source),
    .decode_view      (decode_view),
    .decode_corrected (decode_corrected),
    .decode_codewords (decode_codewords)
  );

  // --------------------------------------------------------------------------
  // Modify
  // --------------------------------------------------------------------------

  logic                        modify_valid;
  logic                        modify_write_record;
  logic                        modify_write_tag;
  logic                        modify_place;
  logic [1:0]                  modify_way;
  record_t                     modify_record;
  logic [CODEWORD_BITS-1:0]    modify_other_half;
  logic [FINGERPRINT_BITS-1:0] modify_fingerprint;
  logic                        modify_inject;
  logic                        update_busy;

  bank_update u_update (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .decode_valid        (decode_valid),
    .decode_group        (decode_group),
    .decode_inject       (decode_inject),
    .decode_source       (decode_source),
    .decode_view         (decode_view),
    .decode_corrected    (decode_corrected),
    .decode_codewords    (decode_codewords),
    .scrub_enable        (scrub_enable),
    .modify_valid        (modify_valid),
    .modify_write_record (modify_write_record),
    .modify_write_tag    (modify_write_tag),
    .modify_place        (modify_place),
    .modify_way          (modify_way),
    .modify_record       (modify_record),
    .modify_other_half   (modify_other_half),
    .modify_fingerprint  (modify_fingerprint),
    .modify_inject       (modify_inject),
    .rsp_valid           (rsp_valid),
    .rsp_word            (rsp_word),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_tag_error     (event_tag_error),
    .free_valid          (free_valid),
    .free_word           (free_word),
    .free_return         (free_return),
    .scrub_request       (scrub_request),
    .scrub_fingerprint   (scrub_fingerprint),
    .busy                (update_busy)
  );

  // --------------------------------------------------------------------------
  // Write port, sweep and injection
  // --------------------------------------------------------------------------

  bank_memory_port u_memory_port (
    .clk                 (clk),
    .rst                 (rst),
    .issue_read          (issue_valid && is_legal(issue_stage.group.opcode)),
    .issue_bucket        (issue_stage.group.fingerprint[BUCKET_BITS-1:0]),
    .modify_valid        (modify_valid),
    .modify_write_record (modify_write_record),
    .modify_write_tag    (modify_write_tag),
    .modify_place        (modify_place),
    .modify_way          (modify_way),
    .modify_record       (modify_record),
    .modify_other_half   (modify_other_half),
    .modify_fingerprint  (modify_fingerprint),
    .modify_inject       (modify_inject),
    .sweep_start         (sweep_start),
    .pipeline_empty      (pipeline_empty),
    .sweep_busy          (sweep_busy),
    .inject_arm          (inject_arm),
    .inject_record       (inject_record),
    .inject_double       (inject_double),
    .inject_bit          (inject_bit),
    .inject_used         (inject_used),
    .inject_done         (inject_done),
    .address             (address),
    .tag_enable          (tag_enable),
    .tag_write           (tag_write),
    .tag_write_data      (tag_write_data),
    .record_enable       (record_enable),
    .record_write        (record_write),
    .record_write_data   (record_write_data)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign pipeline_empty = !issue_valid && !read_valid && !decode_valid && !modify_valid;
  assign idle           = queue_empty
                       && conflict_empty
                       && !scrub_pending
                       && pipeline_empty
                       && !update_busy
                       && !sweep_busy;

  // --------------------------------------------------------------------------
  // Prompt responses
  // --------------------------------------------------------------------------

  // A lone command that enters an idle bank and issues in the next cycle
  // meets no contention in the bank. Its response leaves the bank on lane 0
  // a fixed number of cycles later, marked so that the response egress sends
  // it ahead of other banks' waiting responses. At most one command a port
  // enters a bank in each cycle, so at most two marked responses arrive at
  // the egress together.
  logic entry_prompt;
  logic issue_prompt;
  logic read_prompt;
  logic decode_prompt;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_prompt  <= 1'b0;
      issue_prompt  <= 1'b0;
      read_prompt   <= 1'b0;
      decode_prompt <= 1'b0;
      rsp_prompt    <= 1'b0;
    end else begin
      entry_prompt  <= (cmd_valid[0] ^ cmd_valid[1]) && idle;
      issue_prompt  <= entry_prompt && queue_pop && !conflict_append && !conflict_combine;
      read_prompt   <= issue_prompt;
      decode_prompt <= read_prompt;
      rsp_prompt    <= decode_prompt;
    end
  end

endmodule
