// ----------------------------------------------------------------------------
// control_registers.sv    Core-domain registers, table clear and error counters
// ----------------------------------------------------------------------------

module control_registers #(
  parameter int BANKS = 6
) (
  input  logic               clk,
  input  logic               rst,

  // Register access from the bridge
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [2:0]         access_index,
  input  logic [31:0]        access_write_data,
  output logic [31:0]        access_read_data,

  // Ports
  output logic [1:0]         port_enable,
  output logic               clearing,
  input  logic               ports_idle,

  // Banks
  output logic               scrub_enable,
  output logic               sweep_start,
  input  logic [BANKS-1:0]   bank_idle,
  input  logic [BANKS-1:0]   sweep_busy,

  output logic [BANKS-1:0]   inject_arm,
  output logic               inject_record,
  output logic               inject_double,
  output logic [6:0]         inject_bit,
  input  logic [BANKS-1:0]   inject_done,

  input  logic [2*BANKS-1:0] event_corrected,
  input  logic [2*BANKS-1:0] event_uncorrectable,
  input  logic [2*BANKS-1:0] event_tag_error
);

  localparam logic [31:0] ID_VALUE = {8'h52, 8'(BANKS), 16'h0100};

  localparam logic [2:0] INDEX_ID            = 3'd0;
  localparam logic [2:0] INDEX_ENABLE        = 3'd1;
  localparam logic [2:0] INDEX_CLEAR         = 3'd2;
  localparam logic [2:0] INDEX_INJECT        = 3'd3;
  localparam logic [2:0] INDEX_CORRECTED     = 3'd4;
  localparam logic [2:0] INDEX_UNCORRECTABLE = 3'd5;

  localparam int COUNTERS       = 3;
  localparam int INCREMENT_BITS = $clog2(2 * BANKS + 1);
  localparam int BANK_BITS      = 3;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_SWEEP
  } clear_state_t;

  logic [2:0]                enable_q;
  logic                      write_strobe;

  clear_state_t              clear_state;
  logic [2:0]                settle;
  logic                      settled;
  logic                      clear_request;
  logic                      all_idle_q;
  logic                      any_busy_q;

  logic                      inject_write;
  logic                      inject_written_q;
  logic                      inject_arm_q;
  logic [BANK_BITS-1:0]      inject_bank_q;
  logic [BANKS-1:0]          inject_done_q;
  logic [BANKS-1:0]          inject_select;

  logic [2*BANKS-1:0]        events      [COUNTERS];
  logic [2*BANKS-1:0]        events_q    [COUNTERS];
  logic [INCREMENT_BITS-1:0] increment_q [COUNTERS];
  logic [INCREMENT_BITS-1:0] increment   [COUNTERS];
  logic [31:0]               error_count [COUNTERS];
  logic [32:0]               error_sum   [COUNTERS];

  assign write_strobe = access_valid & access_write;

  // ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 3'b111;
    end else if (write_strobe & (access_index == INDEX_ENABLE)) begin
      enable_q <= access_write_data[2:0];
    end
  end

  assign port_enable  = enable_q[1:0];
  assign scrub_enable = enable_q[2];

  // Table clear
  assign clear_request = write_strobe & (access_index == INDEX_CLEAR) & access_write_data[0];
  assign settled       = &settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle_q <= 1'b0;
      any_busy_q <= 1'b0;
    end else begin
      all_idle_q <= ports_idle & (&bank_idle);
      any_busy_q <= |sweep_busy;
    end
  end

  // A core reset starts a clear, because the macros power up with random contents
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_DRAIN;
      settle      <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_request) begin
            clear_state <= CLEAR_DRAIN;
            settle      <= '0;
          end
        end
        CLEAR_DRAIN: begin
          if (!settled) begin
            settle <= settle + 3'd1;
          end else if (all_idle_q) begin
            clear_state <= CLEAR_SWEEP;
            settle      <= '0;
            sweep_start <= 1'b1;
          end
        end
        default: begin
          if (!settled) begin
            settle <= settle + 3'd1;
          end else if (!any_busy_q) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  assign clearing = clear_state != CLEAR_IDLE;

  // INJECT
  assign inject_write = write_strobe & (access_index == INDEX_INJECT);

  // A done that the bank sends around a write belongs to the old arm, so it
  // is dropped rather than clearing the new one
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done_q    <= '0;
      inject_written_q <= 1'b0;
    end else begin
      inject_done_q    <= inject_done & ~{BANKS{inject_write | inject_written_q}};
      inject_written_q <= inject_write;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      inject_select[b] = inject_bank_q == BANK_BITS'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm_q  <= 1'b0;
      inject_record <= 1'b0;
      inject_double <= 1'b0;
      inject_bank_q <= '0;
      inject_bit    <= '0;
    end else if (inject_write) begin
      inject_arm_q  <= access_write_data[0];
      inject_record <= access_write_data[1];
      inject_double <= access_write_data[2];
      inject_bank_q <= access_write_data[6:4];
      inject_bit    <= access_write_data[14:8];
    end else if (|(inject_done_q & inject_select)) begin
      inject_arm_q  <= 1'b0;
    end
  end

  // The arm drops for one cycle after every write, so that a bank that has
  // just used the old arm takes the rewritten one as new
  assign inject_arm = inject_select & {BANKS{inject_arm_q & ~inject_written_q}};

  // Error counters, saturating at all ones
  assign events[0] = event_corrected;
  assign events[1] = event_uncorrectable;
  assign events[2] = event_tag_error;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      increment[k] = '0;
      for (int i = 0; i < 2 * BANKS; i++) begin
        increment[k] = increment[k] + INCREMENT_BITS'(events_q[k][i]);
      end
      error_sum[k] = {1'b0, error_count[k]} + 33'(increment_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (rst) begin
        events_q[k]    <= '0;
        increment_q[k] <= '0;
        error_count[k] <= '0;
      end else begin
        events_q[k]    <= events[k];
        increment_q[k] <= increment[k];
        if (write_strobe & (access_index == INDEX_CORRECTED + 3'(k))) begin
          error_count[k] <= '0;
        end else begin
          error_count[k] <= error_sum[k][31:0] | {32{error_sum[k][32]}};
        end
      end
    end
  end

  // Read data
  always_comb begin
    case (access_index)
      INDEX_ID:            access_read_data = ID_VALUE;
      INDEX_ENABLE:        access_read_data = {29'd0, enable_q};
      INDEX_CLEAR:         access_read_data = {31'd0, clearing};
      INDEX_INJECT:        access_read_data = {17'd0, inject_bit, 1'b0, inject_bank_q,
                                               1'b0, inject_double, inject_record, inject_arm_q};
      INDEX_CORRECTED:     access_read_data = error_count[0];
      INDEX_UNCORRECTABLE: access_read_data = error_count[1];
      // TAG_ERRORS; the slave never forwards index 7
      default:             access_read_data = error_count[2];
    endcase
  end

endmodule
