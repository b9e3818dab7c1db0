// ----------------------------------------------------------------------------
// secded_single_invariants.sv    Helper invariants for the SEC-DED select proof
// ----------------------------------------------------------------------------

// The proof compares each proof_state between the two designs. A view keeps
// its record only where the record can be used, which is a hit without an
// uncorrectable error, or a pending record write.

// ----------------------------------------------------------------------------
// Views in the decode and history registers
// ----------------------------------------------------------------------------

module secded_view_state
  import bank_pkg::*;
(
  input  view_t view
);

  (* keep *) view_t proof_state;

  always_comb begin
    proof_state = view;
    if (!view.hit || view.uncorrectable) begin
      proof_state.record = '0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// View in the modify register
// ----------------------------------------------------------------------------

module secded_modify_state
  import bank_pkg::*;
(
  input  view_t view,
  input  logic  write_record
);

  (* keep *) view_t proof_state;

  always_comb begin
    proof_state = view;
    if ((!view.hit || view.uncorrectable) && !write_record) begin
      proof_state.record = '0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bypass select
// ----------------------------------------------------------------------------

// The bypass select ORs the three views, so more than one source would mix a
// record that the invariants above leave free into a usable one
module secded_source_check (
  input  logic [2:0] decode_source,
  input  logic       read_from_modify,
  input  logic       read_from_history
);

  always_comb begin
    assert ((decode_source & (decode_source - 3'd1)) == 3'd0);
    assert (!(read_from_modify && read_from_history));
  end

endmodule

module secded_issue_check
  import bank_pkg::*;
(
  input  stage_t issue_stage
);

  always_comb begin
    assert (!(issue_stage.from_modify && issue_stage.from_history));
  end

endmodule

// ----------------------------------------------------------------------------
// Placement in the bank
// ----------------------------------------------------------------------------

bind bank_decode secded_view_state u_proof_decode (
  .view (decode_view)
);

bind bank_update secded_modify_state u_proof_modify (
  .view         (modify_view),
  .write_record (modify_write_record)
);

bind bank_update secded_view_state u_proof_history (
  .view (history_view)
);

bind bank_decode secded_source_check u_proof_source (
  .decode_source     (decode_source),
  .read_from_modify  (read_stage.from_modify),
  .read_from_history (read_stage.from_history)
);

bind bank_issue secded_issue_check u_proof_issue (
  .issue_stage (issue_stage)
);
