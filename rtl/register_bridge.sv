// ----------------------------------------------------------------------------
// register_bridge.sv    Four-phase register access crossing, hclk to core
// ----------------------------------------------------------------------------

module register_bridge (
  // AHB half
  input  logic        hclk,
  input  logic        ahb_reset,
  input  logic        ahb_clear_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [2:0]  request_index,
  input  logic [31:0] request_write_data,
  output logic        request_ready,
  output logic        response_valid,
  output logic [31:0] response_read_data,

  // Core half
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_clear_n,

  output logic        access_valid,
  output logic        access_write,
  output logic [2:0]  access_index,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_q;
  logic        write_q;
  logic [2:0]  index_q;
  logic [31:0] write_data_q;
  logic        acknowledge_synced;

  logic        request_synced;
  logic        acknowledge_q;
  logic [31:0] read_data_q;

  // --------------------------------------------------------------------------
  // AHB half
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      request_q <= 1'b0;
    end else if (request) begin
      request_q <= 1'b1;
    end else if (acknowledge_synced) begin
      request_q <= 1'b0;
    end
  end

  // Held from the request until the acknowledge falls, so the core half reads it stable
  always_ff @(posedge hclk) begin
    if (request) begin
      write_q      <= request_write;
      index_q      <= request_index;
      write_data_q <= request_write_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk      (hclk),
    .clear_n  (ahb_clear_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_synced)
  );

  assign request_ready      = ~request_q & ~acknowledge_synced;
  assign response_valid     = request_q & acknowledge_synced;
  assign response_read_data = read_data_q;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  sync_cell u_request_sync (
    .clk      (core_clk),
    .clear_n  (core_clear_n),
    .data_in  (request_q),
    .data_out (request_synced)
  );

  assign access_valid      = request_synced & ~acknowledge_q & ~core_reset;
  assign access_write      = write_q;
  assign access_index      = index_q;
  assign access_write_data = write_data_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_synced;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data_q <= access_read_data;
    end
  end

endmodule
