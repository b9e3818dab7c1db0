// ----------------------------------------------------------------------------
// ahb_slave.sv    AHB-Lite slave for the register map
// ----------------------------------------------------------------------------

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst,
  input  logic        core_in_reset,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register bridge
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [31:0] request_write_data,
  input  logic        request_ready,
  input  logic        response_valid,
  input  logic [31:0] response_read_data
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_WAIT,
    SLAVE_ERROR,
    SLAVE_ERROR_END,
    SLAVE_DONE
  } slave_state_t;

  slave_state_t state;
  logic         address_phase;
  logic         legal;
  logic         write_q;
  logic [2:0]   index_q;
  logic         requested_q;
  logic         held_q;
  logic         reset_applies;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Word accesses to offsets 0x000 to 0x018 only
  assign legal = (ahb_hsize == 3'b010)
               & (ahb_haddr[1:0] == 2'b00)
               & (ahb_haddr[11:5] == 7'd0)
               & (ahb_haddr[4:2] != 3'd7);

  // An access captured while the reset still runs through its distribution
  // stages is held rather than reset, so the slave is live from the first cycle
  // after hresetn rises. The pin clears the flag while it is low, when no
  // address phase can come, so its release never meets a changing input.
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      held_q <= rst;
    end else begin
      held_q <= held_q & rst & hresetn;
    end
  end

  assign reset_applies = rst & ~held_q;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      index_q <= ahb_haddr[4:2];
    end
  end

  // Transfer state
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      state       <= legal ? SLAVE_WAIT : SLAVE_ERROR;
      requested_q <= 1'b0;
    end else if (reset_applies) begin
      state       <= SLAVE_IDLE;
      requested_q <= 1'b0;
    end else begin
      case (state)
        SLAVE_WAIT: begin
          if (rst) begin
            state <= SLAVE_WAIT;
          end else if (core_in_reset) begin
            state       <= SLAVE_ERROR;
            requested_q <= 1'b0;
          end else if (!requested_q) begin
            requested_q <= request_ready;
          end else if (response_valid) begin
            state <= SLAVE_DONE;
          end
        end
        SLAVE_ERROR: state <= SLAVE_ERROR_END;
        default:     state <= SLAVE_IDLE;
      endcase
    end
  end

  assign request            = (state == SLAVE_WAIT) & ~rst & ~core_in_reset & ~requested_q & request_ready;
  assign request_write      = write_q;
  assign request_index      = index_q;
  assign request_write_data = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if ((state == SLAVE_WAIT) & requested_q & response_valid) begin
      ahb_hrdata <= response_read_data;
    end
  end

  // hresetn itself holds the bus outputs at rest while it is low
  assign ahb_hreadyout = ~((state == SLAVE_WAIT) | (state == SLAVE_ERROR)) | ~hresetn;
  assign ahb_hresp     = ((state == SLAVE_ERROR) | (state == SLAVE_ERROR_END)) & hresetn;

endmodule
