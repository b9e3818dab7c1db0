// ----------------------------------------------------------------------------
// bank_pkg.sv    Internal words and helpers of the bank
// ----------------------------------------------------------------------------

package bank_pkg;

  import refcount_pkg::*;

  // Sizes
  localparam int MEMBERS        = 4;
  localparam int RECORD_BITS    = EXTENT_BITS + COUNT_BITS + 1;
  localparam int CODEWORD_BITS  = 64;
  localparam int QUEUE_CREDITS  = 4;
  localparam int CONFLICT_DEPTH = 8;

  // Record of one way, protected by SEC-DED
  typedef struct packed {
    logic                   saturate;
    logic [COUNT_BITS-1:0]  count;
    logic [EXTENT_BITS-1:0] extent;
  } record_t;

  // One command or a combined group of up to four (a scrub has no members)
  typedef struct packed {
    logic [3:0]                       opcode;
    logic [FINGERPRINT_BITS-1:0]      fingerprint;
    logic [EXTENT_BITS-1:0]           extent;
    logic [2:0]                       members;
    logic [MEMBERS-1:0][TAG_BITS-1:0] tags;
  } group_t;

  // Pipeline word from issue to modify
  typedef struct packed {
    group_t group;
    logic   from_modify;
    logic   from_history;
    logic   inject;
  } stage_t;

  // State of one fingerprint's entry as a command sees it
  typedef struct packed {
    logic         hit;
    logic [1:0]   way;
    logic [3:0]   free_ways;
    logic         tag_error;
    logic         uncorrectable;
    record_t      record;
  } view_t;

  // Opcode classes
  function automatic logic is_legal(input logic [3:0] opcode);
    return opcode inside {OP_LOOKUP, OP_INSERT, OP_INCREMENT, OP_DECREMENT};
  endfunction

  function automatic logic is_update(input logic [3:0] opcode);
    return opcode inside {OP_INSERT, OP_INCREMENT, OP_DECREMENT};
  endfunction

  // Lowest set bit of a way mask
  function automatic logic [1:0] first_way(input logic [3:0] mask);
    logic [1:0] way;
    way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (mask[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

endpackage
