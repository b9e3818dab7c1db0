// ----------------------------------------------------------------------------
// command_ingress.sv    Command port register, bank select and credits
// ----------------------------------------------------------------------------

module command_ingress
  import refcount_pkg::*;
#(
  parameter int BANKS   = 6,
  parameter int CREDITS = 8,
  parameter int PORT    = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        sync_reset_n,
  input  logic                        scan_en,

  input  logic                        port_enable,
  input  logic                        clearing,

  // Command port
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [3:0]                  cmd_opcode,
  input  logic [FINGERPRINT_BITS-1:0] cmd_fingerprint,
  input  logic [EXTENT_BITS-1:0]      cmd_extent,
  input  logic [TAG_BITS-1:0]         cmd_tag,

  // Broadcast to the banks' input queues
  output logic [BANKS-1:0]            bank_valid,
  output command_t                    bank_command,
  input  logic [BANKS-1:0][1:0]       bank_credit,

  // Commands taken by the other port in this cycle
  output logic [BANKS-1:0]            take,
  input  logic [BANKS-1:0]            other_take,

  output logic                        idle
);

  localparam int SELECT_BITS  = FINGERPRINT_BITS - BANK_SELECT_LSB;
  localparam int LOW_BITS     = SELECT_BITS / 2;
  localparam int HIGH_BITS    = SELECT_BITS - LOW_BITS;
  localparam int RESIDUE_BITS = $clog2(BANKS);
  localparam int HIGH_WEIGHT  = (1 << LOW_BITS) % BANKS;
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);

  logic [SELECT_BITS-1:0]  select_field;
  logic [RESIDUE_BITS-1:0] low_residue;
  logic [RESIDUE_BITS-1:0] high_residue;
  logic [RESIDUE_BITS-1:0] bank_number;
  logic [BANKS-1:0]        bank_select;
  logic                    accept;
  logic                    legal_opcode;
  logic                    command_clk;
  logic                    ready_q;
  logic                    ready_next;
  logic [BANKS-1:0][1:0]   credit_return;
  logic [BANKS-1:0]        room_none_taken;
  logic [BANKS-1:0]        room_one_taken;
  logic [BANKS-1:0]        room_two_taken;
  logic [BANKS-1:0]        last_room;
  logic [BANKS-1:0]        some_room;
  logic                    my_turn;
  logic                    last_turn_q;
  logic [CREDIT_BITS-1:0]  credits      [BANKS];
  logic [CREDIT_BITS-1:0]  credits_base [BANKS];
  logic [CREDIT_BITS-1:0]  credits_next [BANKS];

  // Bank select. The field is reduced in two halves and the residues are
  // combined, which keeps the modulo shallow enough for the input budget.
  assign select_field = cmd_fingerprint[FINGERPRINT_BITS-1:BANK_SELECT_LSB];
  assign low_residue  = RESIDUE_BITS'(select_field[LOW_BITS-1:0] % LOW_BITS'(BANKS));
  assign high_residue = RESIDUE_BITS'(select_field[SELECT_BITS-1:LOW_BITS] % HIGH_BITS'(BANKS));
  assign bank_number  = RESIDUE_BITS'((8'(high_residue) * 8'(HIGH_WEIGHT) + 8'(low_residue)) % 8'(BANKS));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = bank_number == RESIDUE_BITS'(b);
    end
  end

  assign accept = cmd_valid & cmd_ready;
  assign take   = bank_select & {BANKS{accept}};

  // Opcode check
  assign legal_opcode = cmd_opcode inside {OP_LOOKUP, OP_INSERT, OP_INCREMENT, OP_DECREMENT};

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= take;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // An illegal opcode is carried as 0, so the bank decodes one value for it
  always_ff @(posedge command_clk) begin
    bank_command.opcode      <= legal_opcode ? cmd_opcode : 4'd0;
    bank_command.fingerprint <= cmd_fingerprint;
    bank_command.extent      <= cmd_extent;
    bank_command.tag         <= cmd_tag;
  end

  // Input queue credits, one pool per bank for both ports. Each port keeps
  // its own copy of the pool, and both may take a bank's credits while two
  // would remain after this cycle's takes. A bank's last credit goes to one
  // port at a time, and the ports take turns at it, so neither can hold the
  // other off.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  // The sums and the room checks come from registers, and this cycle's
  // takes, which arrive late from the bank select, only choose among them.
  // A port may take a credit while two would remain after the takes, or one
  // in its turn.
  assign my_turn = last_turn_q == 1'(PORT);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_base[b]    = credits[b] + CREDIT_BITS'(credit_return[b][0]) + CREDIT_BITS'(credit_return[b][1]);
      room_none_taken[b] = credits_base[b] >= CREDIT_BITS'(1) + CREDIT_BITS'(!my_turn);
      room_one_taken[b]  = credits_base[b] >= CREDIT_BITS'(2) + CREDIT_BITS'(!my_turn);
      room_two_taken[b]  = credits_base[b] >= CREDIT_BITS'(3) + CREDIT_BITS'(!my_turn);
      case ({take[b], other_take[b]})
        2'b00:   credits_next[b] = credits_base[b];
        2'b11:   credits_next[b] = credits_base[b] - CREDIT_BITS'(2);
        default: credits_next[b] = credits_base[b] - CREDIT_BITS'(1);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        credits[b] <= CREDIT_BITS'(CREDITS);
      end else begin
        credits[b] <= credits_next[b];
      end
    end
  end

  // Turn at the last credits. The credits left after the last cycle's takes
  // show whether a port is offered a last credit in this cycle, taken or
  // not, and the turn then passes to the other port. Both copies keep the
  // same turn.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      last_room[b] = credits[b] == CREDIT_BITS'(1);
      some_room[b] = credits[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_turn_q <= 1'b0;
    end else if ((&some_room) && (|last_room)) begin
      last_turn_q <= ~last_turn_q;
    end
  end

  // Ready. Each port takes from one bank at most, and a check that holds
  // after two takes also holds after one, so each take only has to be
  // matched against the room of its own bank.
  assign ready_next = port_enable
                    & ~clearing
                    & (&room_none_taken)
                    & ~(|(take & ~room_one_taken))
                    & ~(|(other_take & ~room_one_taken))
                    & ~(|(take & other_take & ~room_two_taken));

  // Cleared by the synchronizer output, so ready falls in the cycle the reset
  // is asserted and the port is still driven straight from a register
  always_ff @(posedge clk or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign cmd_ready = ready_q;

  assign idle = ~|bank_valid;

endmodule
