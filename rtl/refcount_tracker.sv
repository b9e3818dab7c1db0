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

  localparam int COMMAND_CREDITS = 2 * bank_pkg::QUEUE_CREDITS;
  localparam int RESPONSE_DEPTH  = 8;
  localparam int FREE_DEPTH      = 4;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_sync_n;
  logic core_reset;
  logic core_reset_from_ahb;
  logic ahb_reset;
  logic ahb_reset_from_core;

  reset_sync u_reset_core (
    .clk          (core_clk),
    .reset_n_in   (core_rst_n),
    .sync_reset_n (core_sync_n),
    .reset        (core_reset)
  );

  reset_sync u_reset_core_from_ahb (
    .clk          (core_clk),
    .reset_n_in   (hresetn),
    .sync_reset_n (),
    .reset        (core_reset_from_ahb)
  );

  reset_sync u_reset_ahb (
    .clk          (hclk),
    .reset_n_in   (hresetn),
    .sync_reset_n (),
    .reset        (ahb_reset)
  );

  reset_sync u_reset_ahb_from_core (
    .clk          (hclk),
    .reset_n_in   (core_rst_n),
    .sync_reset_n (),
    .reset        (ahb_reset_from_core)
  );

  // --------------------------------------------------------------------------
  // Command ports
  // --------------------------------------------------------------------------

  logic [1:0]            port_enable;
  logic                  clearing;
  logic [BANKS-1:0]      port_valid   [2];
  command_t              port_command [2];
  logic [BANKS-1:0]      port_take    [2];
  logic [BANKS-1:0][1:0] queue_credit;
  logic [1:0]            port_idle;

  command_ingress #(
    .BANKS   (BANKS),
    .CREDITS (COMMAND_CREDITS),
    .PORT    (0)
  ) u_command_ingress0 (
    .clk             (core_clk),
    .rst             (core_reset),
    .sync_reset_n    (core_sync_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable[0]),
    .clearing        (clearing),
    .cmd_valid       (cmd0_valid),
    .cmd_ready       (cmd0_ready),
    .cmd_opcode      (cmd0_opcode),
    .cmd_fingerprint (cmd0_fingerprint),
    .cmd_extent      (cmd0_extent),
    .cmd_tag         (cmd0_tag),
    .bank_valid      (port_valid[0]),
    .bank_command    (port_command[0]),
    .bank_credit     (queue_credit),
    .take            (port_take[0]),
    .other_take      (port_take[1]),
    .idle            (port_idle[0])
  );

  command_ingress #(
    .BANKS   (BANKS),
    .CREDITS (COMMAND_CREDITS),
    .PORT    (1)
  ) u_command_ingress1 (
    .clk             (core_clk),
    .rst             (core_reset),
    .sync_reset_n    (core_sync_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable[1]),
    .clearing        (clearing),
    .cmd_valid       (cmd1_valid),
    .cmd_ready       (cmd1_ready),
    .cmd_opcode      (cmd1_opcode),
    .cmd_fingerprint (cmd1_fingerprint),
    .cmd_extent      (cmd1_extent),
    .cmd_tag         (cmd1_tag),
    .bank_valid      (port_valid[1]),
    .bank_command    (port_command[1]),
    .bank_credit     (queue_credit),
    .take            (port_take[1]),
    .other_take      (port_take[0]),
    .idle            (port_idle[1])
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic                  scrub_enable;
  logic                  sweep_start;
  logic [BANKS-1:0]      bank_idle;
  logic [BANKS-1:0]      sweep_busy;

  logic [1:0]            bank_rsp_valid  [BANKS];
  logic [BANKS-1:0]      bank_rsp_prompt;
  response_t             bank_rsp_word   [BANKS][2];
  logic [1:0]            bank_rsp_credit [BANKS];
  logic [BANKS-1:0]      bank_free_valid;
  free_t                 bank_free_word  [BANKS];
  logic [BANKS-1:0]      bank_free_credit;

  logic [BANKS-1:0]      inject_arm;
  logic                  inject_record;
  logic                  inject_double;
  logic [6:0]            inject_bit;
  logic [BANKS-1:0]      inject_done;

  logic [BANKS-1:0][1:0] event_corrected;
  logic [BANKS-1:0][1:0] event_uncorrectable;
  logic [BANKS-1:0][1:0] event_tag_error;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    bank #(
      .BANK_INDEX   (b),
      .RSP_CREDITS  (RESPONSE_DEPTH),
      .FREE_CREDITS (FREE_DEPTH)
    ) u_bank (
      .clk                 (core_clk),
      .rst                 (core_reset),
      .scan_en             (scan_en),
      .cmd_valid           ({port_valid[1][b], port_valid[0][b]}),
      .cmd_word            (port_command),
      .cmd_credit          (queue_credit[b]),
      .rsp_valid           (bank_rsp_valid[b]),
      .rsp_word            (bank_rsp_word[b]),
      .rsp_prompt          (bank_rsp_prompt[b]),
      .rsp_credit          (bank_rsp_credit[b]),
      .free_valid          (bank_free_valid[b]),
      .free_word           (bank_free_word[b]),
      .free_credit         (bank_free_credit[b]),
      .scrub_enable        (scrub_enable),
      .sweep_start         (sweep_start),
      .idle                (bank_idle[b]),
      .sweep_busy          (sweep_busy[b]),
      .inject_arm          (inject_arm[b]),
      .inject_record       (inject_record),
      .inject_double       (inject_double),
      .inject_bit          (inject_bit),
      .inject_done         (inject_done[b]),
      .event_corrected     (event_corrected[b]),
      .event_uncorrectable (event_uncorrectable[b]),
      .event_tag_error     (event_tag_error[b])
    );
  end

  // --------------------------------------------------------------------------
  // Response and free ports
  // --------------------------------------------------------------------------

  response_t rsp0_word;
  response_t rsp1_word;
  free_t     free_word;
  logic      response_idle;
  logic      free_idle;

  response_egress #(
    .BANKS (BANKS),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_egress (
    .clk          (core_clk),
    .rst          (core_reset),
    .sync_reset_n (core_sync_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_rsp_valid),
    .bank_word    (bank_rsp_word),
    .bank_prompt  (bank_rsp_prompt),
    .bank_credit  (bank_rsp_credit),
    .rsp0_valid   (rsp0_valid),
    .rsp0_ready   (rsp0_ready),
    .rsp0_word    (rsp0_word),
    .rsp1_valid   (rsp1_valid),
    .rsp1_ready   (rsp1_ready),
    .rsp1_word    (rsp1_word),
    .idle         (response_idle)
  );

  assign rsp0_tag    = rsp0_word.tag;
  assign rsp0_status = rsp0_word.status;
  assign rsp0_extent = rsp0_word.extent;
  assign rsp0_count  = rsp0_word.count;
  assign rsp1_tag    = rsp1_word.tag;
  assign rsp1_status = rsp1_word.status;
  assign rsp1_extent = rsp1_word.extent;
  assign rsp1_count  = rsp1_word.count;

  free_egress #(
    .BANKS (BANKS),
    .DEPTH (FREE_DEPTH)
  ) u_free_egress (
    .clk          (core_clk),
    .rst          (core_reset),
    .sync_reset_n (core_sync_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_free_valid),
    .bank_word    (bank_free_word),
    .bank_credit  (bank_free_credit),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_word    (free_word),
    .idle         (free_idle)
  );

  assign free_extent = free_word.extent;
  assign free_tag    = free_word.tag;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [2:0]  request_index;
  logic [31:0] request_write_data;
  logic        request_ready;
  logic        response_valid;
  logic [31:0] response_read_data;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_index;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst                (ahb_reset),
    .core_in_reset      (ahb_reset_from_core),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .request            (request),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_write_data (request_write_data),
    .request_ready      (request_ready),
    .response_valid     (response_valid),
    .response_read_data (response_read_data)
  );

  // Each half of the bridge stays in reset while either domain is, and takes
  // the other domain's reset through its own reset synchronizer. Each
  // handshake synchronizer is cleared by its own domain's pin alone, so the
  // assertion of one reset never reaches the other domain's flip-flops
  // unsynchronized.
  register_bridge u_register_bridge (
    .hclk               (hclk),
    .ahb_reset          (ahb_reset | ahb_reset_from_core),
    .ahb_clear_n        (hresetn),
    .request            (request),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_write_data (request_write_data),
    .request_ready      (request_ready),
    .response_valid     (response_valid),
    .response_read_data (response_read_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset | core_reset_from_ahb),
    .core_clear_n       (core_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  control_registers #(
    .BANKS (BANKS)
  ) u_control_registers (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .port_enable         (port_enable),
    .clearing            (clearing),
    .ports_idle          (&port_idle & response_idle & free_idle),
    .scrub_enable        (scrub_enable),
    .sweep_start         (sweep_start),
    .bank_idle           (bank_idle),
    .sweep_busy          (sweep_busy),
    .inject_arm          (inject_arm),
    .inject_record       (inject_record),
    .inject_double       (inject_double),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_tag_error     (event_tag_error)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
