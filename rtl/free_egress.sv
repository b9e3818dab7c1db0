// ----------------------------------------------------------------------------
// free_egress.sv    Bank free-command buffers and free port pick
// ----------------------------------------------------------------------------

module free_egress
  import refcount_pkg::*;
#(
  parameter int BANKS = 6,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sync_reset_n,
  input  logic             scan_en,

  // From the banks
  input  logic [BANKS-1:0] bank_valid,
  input  free_t            bank_word [BANKS],
  output logic [BANKS-1:0] bank_credit,

  // Free-command port
  output logic             free_valid,
  input  logic             free_ready,
  output free_t            free_word,

  output logic             idle
);

  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // Pointers carry a wrap bit, so that equal pointers mean empty
  free_t                   entries       [BANKS][DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [BANKS];
  logic [POINTER_BITS-1:0] read_pointer  [BANKS];
  logic [POINTER_BITS-1:0] write_next    [BANKS];
  logic [POINTER_BITS-1:0] read_advanced [BANKS];

  logic [BANKS-1:0] nonempty;
  logic [BANKS-1:0] priority_mask;
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] pop;
  free_t            pick_word;
  logic             valid_q;
  logic             slot_free;
  logic             take;
  logic             port_clk;

  // Buffer write, each entry behind its own clock gate
  for (genvar b = 0; b < BANKS; b++) begin : gen_buffer
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic  entry_clk;
      free_t entry_q;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bank_valid[b] & (write_pointer[b][INDEX_BITS-1:0] == INDEX_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= bank_word[b];
      end

      assign entries[b][e] = entry_q;
    end
  end

  // Round-robin pick of one bank
  assign upper = nonempty & priority_mask;
  assign grant = |upper ? (upper & (~upper + BANKS'(1))) : (nonempty & (~nonempty + BANKS'(1)));

  always_comb begin
    pick_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_word = pick_word | (entries[b][read_pointer[b][INDEX_BITS-1:0]] & {$bits(free_t){grant[b]}});
    end
  end

  assign slot_free = ~valid_q | free_ready;
  assign take      = slot_free & (|nonempty);
  assign pop       = grant & {BANKS{take}};

  // Buffer pointers and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_credit <= '0;
    end else begin
      bank_credit <= pop;
    end
  end

  // Both outcomes of a pop are formed from registers and the bank's valid
  // bit, and the late free_ready only selects between them
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_next[b]    = write_pointer[b] + POINTER_BITS'(bank_valid[b]);
      read_advanced[b] = read_pointer[b] + POINTER_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        write_pointer[b] <= '0;
        read_pointer[b]  <= '0;
        nonempty[b]      <= 1'b0;
      end else begin
        write_pointer[b] <= write_next[b];
        read_pointer[b]  <= pop[b] ? read_advanced[b] : read_pointer[b];
        nonempty[b]      <= pop[b] ? (write_next[b] != read_advanced[b]) : (write_next[b] != read_pointer[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (take) begin
      priority_mask <= ~((grant << 1) - BANKS'(1));
    end
  end

  // Free port register, next to the pins. The valid bit is cleared by the
  // synchronizer output, so it falls in the cycle the reset is asserted.
  always_ff @(posedge clk or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      valid_q <= 1'b0;
    end else if (slot_free) begin
      valid_q <= |nonempty;
    end
  end

  clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    free_word <= pick_word;
  end

  assign free_valid = valid_q;

  assign idle = ~(|nonempty) & ~valid_q;

endmodule
