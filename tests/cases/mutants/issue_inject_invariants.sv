// ----------------------------------------------------------------------------
// issue_inject_invariants.sv    Helper invariants for the injection-flag proof
// ----------------------------------------------------------------------------

// The proof compares each proof_state between the two designs. The injection
// flag of a stage is kept only where it can take effect, so the flag of a
// command that is not an update may differ.

// ----------------------------------------------------------------------------
// Issue and read registers
// ----------------------------------------------------------------------------

module inject_stage_state
  import bank_pkg::*;
(
  input  stage_t stage
);

  (* keep *) stage_t proof_state;

  always_comb begin
    proof_state        = stage;
    proof_state.inject = stage.inject && is_update(stage.group.opcode);
  end

endmodule

// ----------------------------------------------------------------------------
// Decode register
// ----------------------------------------------------------------------------

module inject_decode_state
  import bank_pkg::*;
(
  input  group_t group,
  input  logic   inject
);

  (* keep *) logic proof_state;

  assign proof_state = inject && is_update(group.opcode);

endmodule

// ----------------------------------------------------------------------------
// Modify register
// ----------------------------------------------------------------------------

module inject_modify_state (
  input  logic inject,
  input  logic write_record,
  input  logic write_tag
);

  (* keep *) logic proof_state;

  assign proof_state = inject && (write_record || write_tag);

endmodule

// ----------------------------------------------------------------------------
// Placement in the bank
// ----------------------------------------------------------------------------

bind bank_issue inject_stage_state u_proof_issue (
  .stage (issue_stage)
);

bind bank_decode inject_stage_state u_proof_read (
  .stage (read_stage)
);

bind bank_decode inject_decode_state u_proof_decode (
  .group  (decode_group),
  .inject (decode_inject)
);

bind bank_update inject_modify_state u_proof_modify (
  .inject       (modify_inject),
  .write_record (modify_write_record),
  .write_tag    (modify_write_tag)
);
