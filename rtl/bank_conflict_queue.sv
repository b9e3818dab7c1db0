// ----------------------------------------------------------------------------
// bank_conflict_queue.sv    Conflict queue with combining of same updates
// ----------------------------------------------------------------------------

module bank_conflict_queue
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Input queue head, compared with the entries and written on append
  input  logic                        probe_valid,
  input  logic [3:0]                  probe_opcode,
  input  logic [FINGERPRINT_BITS-1:0] probe_fingerprint,
  input  logic [EXTENT_BITS-1:0]      probe_extent,
  input  logic [TAG_BITS-1:0]         probe_tag,
  output logic                        bucket_hit,
  output logic                        combine_ok,
  output logic                        combine_at_head,
  output logic                        full,
  output logic                        empty,

  // Head
  output logic                        head_valid,
  output group_t                      head_group,
  input  logic                        pop,

  // Writes
  input  logic                        append,
  input  logic                        combine
);

  localparam int DEPTH = CONFLICT_DEPTH;

  group_t           entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] head_slot;
  logic [DEPTH-1:0] tail_slot;
  logic [3:0]       count;

  // Same bucket anywhere in the queue
  logic [DEPTH-1:0] bucket_match;

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign bucket_match[e] = occupied[e]
                          && (entry[e].fingerprint[BUCKET_BITS-1:0] == probe_fingerprint[BUCKET_BITS-1:0]);
  end

  // A command combines only with the youngest entry of the whole queue, which
  // is then also the youngest of its bucket. A copy of that entry's
  // fingerprint and opcode serves the compare.
  logic [DEPTH-1:0]            last_slot;
  logic [FINGERPRINT_BITS-1:0] last_fingerprint;
  logic [3:0]                  last_opcode;
  logic [2:0]                  last_members;
  logic                        last_clk;

  assign last_slot = {tail_slot[0], tail_slot[DEPTH-1:1]};

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (append),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_fingerprint <= probe_fingerprint;
    last_opcode      <= probe_opcode;
  end

  always_ff @(posedge clk) begin
    if (append) begin
      last_members <= 3'd1;
    end else if (combine) begin
      last_members <= last_members + 3'd1;
    end
  end

  assign bucket_hit      = |bucket_match;
  assign combine_ok      = !empty
                        && (last_fingerprint == probe_fingerprint)
                        && (last_opcode == probe_opcode)
                        && (last_members < 3'(MEMBERS))
                        && is_update(probe_opcode);
  assign combine_at_head = count == 4'd1;
  assign full            = count == 4'(DEPTH);
  assign empty           = count == 4'd0;
  assign head_valid      = !empty;

  always_comb begin
    head_group = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head_slot[e]) begin
        head_group = head_group | entry[e];
      end
    end
  end

  // Entries. The free slot at the tail takes the probe in every cycle, so its
  // clock gate waits for no decision, and an append only moves the tail past
  // it. A combine writes the next tag slot of the youngest entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                             load_body;
    logic                             load_append;
    logic                             load_combine;
    logic                             body_clk;
    logic [3:0]                       opcode;
    logic [FINGERPRINT_BITS-1:0]      fingerprint;
    logic [EXTENT_BITS-1:0]           extent;
    logic [2:0]                       members;
    logic [MEMBERS-1:0][TAG_BITS-1:0] tags;

    assign load_body    = probe_valid && tail_slot[e] && !full;
    assign load_append  = append && tail_slot[e];
    assign load_combine = combine && last_slot[e];

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (load_body),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    always_ff @(posedge body_clk) begin
      opcode      <= probe_opcode;
      fingerprint <= probe_fingerprint;
      extent      <= probe_extent;
    end

    always_ff @(posedge clk) begin
      if (load_append) begin
        members <= 3'd1;
      end else if (load_combine) begin
        members <= members + 3'd1;
      end
    end

    for (genvar t = 0; t < MEMBERS; t++) begin : g_tag
      logic                tag_clk;
      logic [TAG_BITS-1:0] tag;

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      ((load_body && (t == 0)) || (load_combine && (members == 3'(t)))),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= probe_tag;
      end

      assign tags[t] = tag;
    end

    assign entry[e].opcode      = opcode;
    assign entry[e].fingerprint = fingerprint;
    assign entry[e].extent      = extent;
    assign entry[e].members     = members;
    assign entry[e].tags        = tags;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= DEPTH'(1);
      tail_slot <= DEPTH'(1);
      occupied  <= '0;
      count     <= '0;
    end else begin
      if (pop) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      if (append) begin
        tail_slot <= {tail_slot[DEPTH-2:0], tail_slot[DEPTH-1]};
      end
      occupied <= (occupied & ~(pop ? head_slot : '0)) | (append ? tail_slot : '0);
      count    <= count + 4'(append) - 4'(pop);
    end
  end

endmodule
