// ----------------------------------------------------------------------------
// bank_input_queue.sv    Arrival-order command queue of one bank
// ----------------------------------------------------------------------------

module bank_input_queue
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic [1:0] push_valid,
  input  command_t   push_word [2],

  output logic       head_valid,
  output command_t   head_word,
  input  logic       pop,

  output logic [1:0] credit,
  output logic       empty
);

  localparam int DEPTH = 2 * QUEUE_CREDITS;

  // Two pushes in one cycle land in adjacent slots, one even and one odd,
  // so each half of the queue takes at most one word a cycle
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       count;

  logic             any_push;
  logic             second_valid;
  logic             write_odd;
  command_t         even_word;
  command_t         odd_word;
  logic             even_lane;
  logic             odd_lane;

  assign any_push     = push_valid[0] || push_valid[1];
  assign second_valid = push_valid[0] && push_valid[1];
  assign write_odd    = |(write_slot & {(DEPTH/2){2'b10}});

  always_comb begin
    if (write_odd) begin
      even_word = push_word[1];
      even_lane = 1'b1;
      odd_word  = push_valid[0] ? push_word[0] : push_word[1];
      odd_lane  = !push_valid[0];
    end else begin
      even_word = push_valid[0] ? push_word[0] : push_word[1];
      even_lane = !push_valid[0];
      odd_word  = push_word[1];
      odd_lane  = 1'b1;
    end
  end

  // Entries. Both candidate slots load whenever any lane pushes, so the
  // clock gates see the transported valid bits through one gate only. A slot
  // that takes no command stays free, and the count keeps the head from
  // being written.
  command_t entry [DEPTH];
  logic     entry_lane [DEPTH];
  logic     room_first;
  logic     room_second;

  assign room_first  = count < 4'(DEPTH);
  assign room_second = count < 4'(DEPTH - 1);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic     load;
    logic     entry_clk;
    command_t word;
    logic     lane;

    assign load = any_push
               && ((write_slot[e] && room_first) || (write_slot[(e + DEPTH - 1) % DEPTH] && room_second));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (e % 2 == 1) begin
        word <= odd_word;
        lane <= odd_lane;
      end else begin
        word <= even_word;
        lane <= even_lane;
      end
    end

    assign entry[e]      = word;
    assign entry_lane[e] = lane;
  end

  // Head
  always_comb begin
    head_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_slot[e]) begin
        head_word = head_word | entry[e];
      end
    end
  end

  logic head_lane;

  always_comb begin
    head_lane = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_lane = head_lane | (read_slot[e] && entry_lane[e]);
    end
  end

  // Pointers, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      count      <= '0;
      credit     <= '0;
    end else begin
      if (second_valid) begin
        write_slot <= {write_slot[DEPTH-3:0], write_slot[DEPTH-1:DEPTH-2]};
      end else if (any_push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count     <= count + 4'(push_valid[0]) + 4'(push_valid[1]) - 4'(pop);
      credit[0] <= pop && !head_lane;
      credit[1] <= pop && head_lane;
    end
  end

  assign head_valid = count != 4'd0;
  assign empty      = count == 4'd0;

endmodule
