// ----------------------------------------------------------------------------
// response_egress.sv    Bank response buffers and response port pick
// ----------------------------------------------------------------------------

module response_egress
  import refcount_pkg::*;
#(
  parameter int BANKS = 6,
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       sync_reset_n,
  input  logic       scan_en,

  // From the banks; lane 0 is older
  input  logic [1:0] bank_valid  [BANKS],
  input  response_t  bank_word   [BANKS][2],
  input  logic [BANKS-1:0] bank_prompt,
  output logic [1:0] bank_credit [BANKS],

  // Response ports
  output logic       rsp0_valid,
  input  logic       rsp0_ready,
  output response_t  rsp0_word,
  output logic       rsp1_valid,
  input  logic       rsp1_ready,
  output response_t  rsp1_word,

  output logic       idle
);

  localparam int HALF         = DEPTH / 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int INDEX_BITS   = POINTER_BITS - 1;
  localparam int FILL_BITS    = $clog2(DEPTH + 1);
  localparam int RUN_LIMIT    = BANKS / 2 + 1;
  localparam int RUN_BITS     = $clog2(RUN_LIMIT + 1);

  logic [POINTER_BITS-1:0] write_pointer [BANKS];
  logic [POINTER_BITS-1:0] read_pointer  [BANKS];
  logic [FILL_BITS-1:0]    fill          [BANKS];
  logic [FILL_BITS-1:0]    fill_next     [BANKS];
  logic [BANKS-1:0]        nonempty;
  logic [BANKS-1:0]        several;
  logic [BANKS-1:0]        prompt_head;
  response_t               head          [BANKS];
  response_t               second        [BANKS];

  logic [BANKS-1:0]        priority_mask;
  logic [BANKS-1:0]        others;
  logic [BANKS-1:0]        prompt_waiting;
  logic [BANKS-1:0]        prompt_others;
  logic [BANKS-1:0]        first_grant;
  logic [BANKS-1:0]        second_grant;
  logic [BANKS-1:0]        second_source;
  logic [BANKS-1:0]        last_round_robin;
  logic [RUN_BITS-1:0]     prompt_run;
  logic                    round_robin_turn;
  logic                    first_round_robin;
  logic                    second_round_robin;
  logic                    second_round_robin_taken;
  logic                    round_robin_taken;
  logic                    left_waiting;
  logic                    first_valid;
  logic                    second_valid;
  logic                    second_other_bank;
  response_t               first_word;
  response_t               second_word;

  logic                    valid0_q;
  logic                    valid1_q;
  logic                    slot0_free;
  logic                    first_to_port1;
  logic                    prefer_port0_q;
  logic                    slot1_free;
  logic                    take_first;
  logic                    take_second;
  logic                    port0_clk;
  logic                    port1_clk;
  logic [1:0]              pop           [BANKS];

  // Round-robin grant of the lowest request at or above the mask, else the lowest
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [BANKS-1:0] mask);
    logic [BANKS-1:0] upper;
    upper = request & mask;
    if (|upper) begin
      return upper & (~upper + BANKS'(1));
    end
    return request & (~request + BANKS'(1));
  endfunction

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  // Each buffer is split into even and odd slots. Two responses written in one
  // cycle, and the head with the entry behind it, always sit on opposite sides,
  // so each side needs one write word and one read index. The bank fills lane
  // 0 before lane 1, so the lane that a side takes depends on the local write
  // pointer alone and not on the late valid bits.
  for (genvar b = 0; b < BANKS; b++) begin : gen_buffer
    logic                  write_odd;
    logic                  read_odd;
    logic [INDEX_BITS-1:0] even_write_index;
    logic [INDEX_BITS-1:0] odd_write_index;
    logic [INDEX_BITS-1:0] even_read_index;
    logic [INDEX_BITS-1:0] odd_read_index;
    logic                  even_load;
    logic                  odd_load;
    response_t             even_data;
    response_t             odd_data;
    response_t             even_entries [HALF];
    response_t             odd_entries  [HALF];
    response_t             even_out;
    response_t             odd_out;

    assign write_odd  = write_pointer[b][0];
    assign read_odd   = read_pointer[b][0];

    assign even_write_index = INDEX_BITS'((write_pointer[b] + POINTER_BITS'(1)) >> 1);
    assign odd_write_index  = INDEX_BITS'(write_pointer[b] >> 1);
    assign even_load        = write_odd ? bank_valid[b][1] : bank_valid[b][0];
    assign odd_load         = write_odd ? bank_valid[b][0] : bank_valid[b][1];
    assign even_data        = write_odd ? bank_word[b][1] : bank_word[b][0];
    assign odd_data         = write_odd ? bank_word[b][0] : bank_word[b][1];

    for (genvar e = 0; e < HALF; e++) begin : gen_entry
      logic      even_clk;
      logic      odd_clk;
      response_t even_q;
      response_t odd_q;

      clock_gate u_even_clock_gate (
        .clk         (clk),
        .enable      (even_load & (even_write_index == INDEX_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      clock_gate u_odd_clock_gate (
        .clk         (clk),
        .enable      (odd_load & (odd_write_index == INDEX_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        even_q <= even_data;
      end

      always_ff @(posedge odd_clk) begin
        odd_q <= odd_data;
      end

      assign even_entries[e] = even_q;
      assign odd_entries[e]  = odd_q;
    end

    assign even_read_index = INDEX_BITS'((read_pointer[b] + POINTER_BITS'(1)) >> 1);
    assign odd_read_index  = INDEX_BITS'(read_pointer[b] >> 1);
    assign even_out        = even_entries[even_read_index];
    assign odd_out         = odd_entries[odd_read_index];
    assign head[b]         = read_odd ? odd_out : even_out;
    assign second[b]       = read_odd ? even_out : odd_out;
  end

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  // Prompt responses first, then round-robin among the banks. After
  // RUN_LIMIT takes in a row of prompt responses alone, each leaving another
  // response waiting, the first pick of the next take is round-robin, so that
  // prompt responses cannot hold back a waiting response without bound.
  assign round_robin_turn   = prompt_run == RUN_BITS'(RUN_LIMIT);
  assign prompt_waiting     = nonempty & prompt_head;
  assign first_round_robin  = round_robin_turn | ~|prompt_waiting;
  assign first_grant        = first_round_robin ? round_robin(nonempty, priority_mask)
                                                : round_robin(prompt_waiting, priority_mask);
  assign others             = nonempty & ~first_grant;
  assign prompt_others      = others & prompt_head;
  assign second_round_robin = ~|prompt_others;
  assign second_grant       = second_round_robin ? round_robin(others, priority_mask)
                                                 : round_robin(prompt_others, priority_mask);
  assign second_other_bank  = |others;
  assign first_valid        = |nonempty;
  assign second_valid       = second_other_bank | (|(first_grant & several));
  assign second_source      = second_other_bank ? second_grant : first_grant;

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_word = first_word | (head[b] & {$bits(response_t){first_grant[b]}});
      if (second_other_bank) begin
        second_word = second_word | (head[b] & {$bits(response_t){second_grant[b]}});
      end else begin
        second_word = second_word | (second[b] & {$bits(response_t){first_grant[b]}});
      end
    end
  end

  // Port slots. The first pick goes to an empty port, or to the port that was
  // ready last time when both hold a response, and the second pick to the
  // other. This choice comes from registers, so that the late ready inputs
  // only enable loads and pops.
  assign slot0_free     = ~valid0_q | rsp0_ready;
  assign slot1_free     = ~valid1_q | rsp1_ready;
  assign first_to_port1 = valid0_q & (~valid1_q | ~prefer_port0_q);
  assign take_first     = first_valid & (first_to_port1 ? slot1_free : slot0_free);
  assign take_second    = second_valid & slot0_free & slot1_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop[b] = 2'(take_first & first_grant[b]) + 2'(take_second & second_source[b]);
    end
  end

  // The round-robin position moves past round-robin grants alone. Were it
  // moved by prompt grants too, prompt responses could keep it from reaching
  // a waiting bank.
  assign second_round_robin_taken = take_second & second_other_bank & second_round_robin;
  assign round_robin_taken        = first_round_robin | second_round_robin_taken;
  assign last_round_robin         = second_round_robin_taken ? second_grant : first_grant;
  assign left_waiting             = take_second ? |(others & ~second_grant) : |others;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (take_first && round_robin_taken) begin
      priority_mask <= ~((last_round_robin << 1) - BANKS'(1));
    end
  end

  // Takes in a row of prompt responses alone
  always_ff @(posedge clk) begin
    if (rst) begin
      prompt_run <= '0;
    end else if (take_first) begin
      if (round_robin_taken || !left_waiting) begin
        prompt_run <= '0;
      end else begin
        prompt_run <= prompt_run + RUN_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers, fill and credits
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_next[b] = fill[b] + FILL_BITS'(bank_valid[b][0]) + FILL_BITS'(bank_valid[b][1])
                   - FILL_BITS'(pop[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        write_pointer[b] <= '0;
        read_pointer[b]  <= '0;
        fill[b]          <= '0;
        nonempty[b]      <= 1'b0;
        several[b]       <= 1'b0;
        prompt_head[b]   <= 1'b0;
        bank_credit[b]   <= '0;
      end else begin
        write_pointer[b] <= write_pointer[b] + POINTER_BITS'(bank_valid[b][0]) + POINTER_BITS'(bank_valid[b][1]);
        read_pointer[b]  <= read_pointer[b] + POINTER_BITS'(pop[b]);
        fill[b]          <= fill_next[b];
        nonempty[b]      <= fill_next[b] != '0;
        several[b]       <= fill_next[b] > FILL_BITS'(1);
        // A marked response counts only when it arrives at an empty buffer
        if (fill[b] == '0) begin
          prompt_head[b] <= bank_valid[b][0] && bank_prompt[b];
        end else if (pop[b] != '0) begin
          prompt_head[b] <= 1'b0;
        end
        bank_credit[b]   <= pop[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response port registers
  // --------------------------------------------------------------------------

  // The valid bits are cleared by the synchronizer output, so they fall in the
  // cycle the reset is asserted and the ports are still driven from registers
  always_ff @(posedge clk or negedge sync_reset_n) begin
    if (!sync_reset_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      if (slot0_free) begin
        valid0_q <= first_to_port1 ? take_second : first_valid;
      end
      if (slot1_free) begin
        valid1_q <= first_to_port1 ? first_valid : take_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_port0_q <= 1'b0;
    end else begin
      prefer_port0_q <= ~rsp1_ready;
    end
  end

  clock_gate u_port0_clock_gate (
    .clk         (clk),
    .enable      (slot0_free),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  clock_gate u_port1_clock_gate (
    .clk         (clk),
    .enable      (slot1_free),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  always_ff @(posedge port0_clk) begin
    rsp0_word <= first_to_port1 ? second_word : first_word;
  end

  always_ff @(posedge port1_clk) begin
    rsp1_word <= first_to_port1 ? first_word : second_word;
  end

  assign rsp0_valid = valid0_q;
  assign rsp1_valid = valid1_q;

  assign idle = ~first_valid & ~valid0_q & ~valid1_q;

endmodule
