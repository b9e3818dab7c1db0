// ----------------------------------------------------------------------------
// bank_memory_port.sv    Macro access, table-clear sweep and error injection
// ----------------------------------------------------------------------------

module bank_memory_port
  import refcount_pkg::*;
  import bank_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Read from the issue register
  input  logic                        issue_read,
  input  logic [BUCKET_BITS-1:0]      issue_bucket,

  // Write from the modify register
  input  logic                        modify_valid,
  input  logic                        modify_write_record,
  input  logic                        modify_write_tag,
  input  logic                        modify_place,
  input  logic [1:0]                  modify_way,
  input  record_t                     modify_record,
  input  logic [CODEWORD_BITS-1:0]    modify_other_half,
  input  logic [FINGERPRINT_BITS-1:0] modify_fingerprint,
  input  logic                        modify_inject,

  // Table clear
  input  logic                        sweep_start,
  input  logic                        pipeline_empty,
  output logic                        sweep_busy,

  // Error injection
  input  logic                        inject_arm,
  input  logic                        inject_record,
  input  logic                        inject_double,
  input  logic [6:0]                  inject_bit,
  output logic                        inject_used,
  output logic                        inject_done,

  // Macro pins
  output logic [BUCKET_BITS-1:0]      address,
  output logic [WAYS-1:0]             tag_enable,
  output logic [WAYS-1:0]             tag_write,
  output logic [127:0]                tag_write_data,
  output logic [1:0]                  record_enable,
  output logic [1:0]                  record_write,
  output logic [127:0]                record_write_data
);

  // --------------------------------------------------------------------------
  // Table-clear sweep
  // --------------------------------------------------------------------------

  logic                   sweep_pending;
  logic                   sweep_active;
  logic [BUCKET_BITS-1:0] sweep_address;

  // The sweep waits for the pipeline to drain and then writes zero, an
  // invalid tag and a valid codeword, into every macro at every bucket
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == '1) begin
        sweep_active <= 1'b0;
      end
    end else if (sweep_pending && pipeline_empty) begin
      sweep_pending <= 1'b0;
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_pending <= 1'b1;
    end
  end

  assign sweep_busy = sweep_pending || sweep_active;

  // --------------------------------------------------------------------------
  // Write words
  // --------------------------------------------------------------------------

  logic [CODEWORD_BITS-1:0] codeword;
  logic [127:0]             record_word;
  logic [127:0]             tag_word;
  logic [KEY_BITS-1:0]      key;

  secded_encode u_encode (
    .data     (modify_record),
    .codeword (codeword)
  );

  assign record_word = modify_way[0] ? {codeword, modify_other_half} : {modify_other_half, codeword};
  assign key         = modify_fingerprint[FINGERPRINT_BITS-1:BUCKET_BITS];
  assign tag_word    = modify_place ? {6'd0, ^{1'b1, key}, 1'b1, key} : '0;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  logic         writes_record;
  logic         writes_tag;
  logic         inject_apply;
  logic [127:0] inject_mask;
  logic [6:0]   second_bit;

  assign writes_record = modify_valid && modify_write_record;
  assign writes_tag    = modify_valid && modify_write_tag;

  // Only updates issued while the injection was armed carry it, and issue
  // holds back every command of their bucket until they have written
  assign inject_apply  = inject_arm
                      && !inject_used
                      && modify_inject
                      && (inject_record ? writes_record : writes_tag);
  assign second_bit    = inject_bit + 7'd1;
  assign inject_mask   = (128'd1 << inject_bit) | (inject_double ? (128'd1 << second_bit) : 128'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_arm && (inject_used || inject_apply);
      inject_done <= inject_apply;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  // The reservation at issue keeps a read and a write apart
  logic writes;

  assign writes = writes_record || writes_tag;

  always_comb begin
    if (sweep_active) begin
      address = sweep_address;
    end else if (writes) begin
      address = modify_fingerprint[BUCKET_BITS-1:0];
    end else begin
      address = issue_bucket;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    assign tag_write[w]  = sweep_active || (writes_tag && (modify_way == 2'(w)));
    assign tag_enable[w] = tag_write[w] || issue_read;
  end

  for (genvar r = 0; r < 2; r++) begin : g_record
    assign record_write[r]  = sweep_active || (writes_record && (modify_way[1] == 1'(r)));
    assign record_enable[r] = record_write[r] || issue_read;
  end

  logic [127:0] tag_flip;
  logic [127:0] record_flip;

  assign tag_flip          = (inject_apply && !inject_record) ? inject_mask : '0;
  assign record_flip       = (inject_apply && inject_record) ? inject_mask : '0;
  assign tag_write_data    = sweep_active ? '0 : (tag_word ^ tag_flip);
  assign record_write_data = sweep_active ? '0 : (record_word ^ record_flip);

endmodule
