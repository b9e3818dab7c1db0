// ----------------------------------------------------------------------------
// refcount_pkg.sv    Shared widths, codes and words of the tracker
// ----------------------------------------------------------------------------

package refcount_pkg;

  // Field widths
  localparam int FINGERPRINT_BITS = 128;
  localparam int EXTENT_BITS      = 36;
  localparam int TAG_BITS         = 12;
  localparam int COUNT_BITS       = 20;
  localparam int BUCKET_BITS      = 8;
  localparam int KEY_BITS         = 120;
  localparam int WAYS             = 4;
  localparam int BANK_SELECT_LSB  = 116;

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // Opcodes
  localparam logic [3:0] OP_LOOKUP    = 4'd1;
  localparam logic [3:0] OP_INSERT    = 4'd2;
  localparam logic [3:0] OP_INCREMENT = 4'd3;
  localparam logic [3:0] OP_DECREMENT = 4'd4;

  // Response status
  localparam logic [3:0] ST_HIT        = 4'd0;
  localparam logic [3:0] ST_INSERTED   = 4'd1;
  localparam logic [3:0] ST_MISS       = 4'd2;
  localparam logic [3:0] ST_FULL       = 4'd3;
  localparam logic [3:0] ST_FREED      = 4'd4;
  localparam logic [3:0] ST_PINNED     = 4'd5;
  localparam logic [3:0] ST_DATA_ERROR = 4'd6;
  localparam logic [3:0] ST_ILLEGAL    = 4'd7;

  // Port words
  typedef struct packed {
    logic [3:0]                  opcode;
    logic [FINGERPRINT_BITS-1:0] fingerprint;
    logic [EXTENT_BITS-1:0]      extent;
    logic [TAG_BITS-1:0]         tag;
  } command_t;

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [3:0]             status;
    logic [EXTENT_BITS-1:0] extent;
    logic [COUNT_BITS-1:0]  count;
  } response_t;

  typedef struct packed {
    logic [EXTENT_BITS-1:0] extent;
    logic [TAG_BITS-1:0]    tag;
  } free_t;

endpackage
