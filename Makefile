# ----------------------------------------------------------------------------
# Makefile    Build, flow and sign-off targets of the tracker
# ----------------------------------------------------------------------------

TOP        := refcount_tracker
BUILD      := build
SIGNOFF    := signoff/$(TOP).toml
THREADS    ?= 8

export TMPDIR := /tmp

.PHONY: all model bench bench-verilator synth floorplan place cts route final flow early signoff signoff-base signoff-eco ci views views-eco scan-shift-eco check-floorplan vt-mix clean
all: flow

# ----------------------------------------------------------------------------
# Tool-specific stages
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/flow.mk
include tools/views.mk
include tools/simulation.mk
include tools/checks.mk
include tools/grid.mk
include tools/eco.mk
include tools/mutant_proofs.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

bench: bench-simulator

# Verilator build of the same runs, which the sign-off command also uses
bench-verilator:
	bash tb/run.sh

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

PROOF_CASES  := tests/cases/mutants
PROOF_SCRIPT := scripts/mutant_proofs/prove.sh
PROOF_RAM    := --replace rtl/sram_256x128.sv $(PROOF_CASES)/sram_256x128_written_data.sv
PROOF_CPUS   ?= 4-6
PROOF_WALL_S ?= 1200
PROOF_NAMES  := conflict-tag0-combine issue-inject secded-single

export PROOF_CPUS PROOF_WALL_S

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-fault-bank \
        mutant-proofs-fault-bank-bmc $(addprefix mutant-proofs-,$(PROOF_NAMES))

mutant-proofs-conflict-tag0-combine:
	bash $(PROOF_SCRIPT) conflict-tag0-combine $(PROOF_CASES)/conflict_tag0_combine_stuck_0.patch \
	  conflict_queue_in_bank $(PROOF_CASES)/conflict_queue_in_bank.sv

# Registers that may differ in the bank proofs, and the invariants that bound them
PROOF_INJECT_APART := --apart u_issue.issue_stage --apart u_decode.read_stage \
                      --apart u_decode.decode_inject --apart u_update.modify_inject
PROOF_SECDED_APART := --apart u_decode.decode_view --apart u_update.modify_view \
                      --apart u_update.history_view
PROOF_BANK_ENGINE  := --engine "abc scorr; pdr -l --keep-going"

mutant-proofs-issue-inject:
	bash $(PROOF_SCRIPT) issue-inject $(PROOF_CASES)/issue_inject_update_stuck_1.patch bank $(PROOF_RAM) \
	  $(PROOF_INJECT_APART) $(PROOF_BANK_ENGINE) $(PROOF_CASES)/issue_inject_invariants.sv

mutant-proofs-secded-single:
	bash $(PROOF_SCRIPT) secded-single $(PROOF_CASES)/secded_correct_single_stuck_1.patch bank $(PROOF_RAM) \
	  $(PROOF_SECDED_APART) $(PROOF_BANK_ENGINE) $(PROOF_CASES)/secded_single_invariants.sv

# Expected to fail with a counterexample, because this patch does change an output
mutant-proofs-fault:
	bash $(PROOF_SCRIPT) fault $(PROOF_CASES)/conflict_tag0_enable_stuck_1.patch \
	  conflict_queue_in_bank $(PROOF_CASES)/conflict_queue_in_bank.sv

# Expected to fail, because saturation no longer pins the count
mutant-proofs-fault-bank:
	bash $(PROOF_SCRIPT) fault-bank $(PROOF_CASES)/update_reaches_max_stuck_0.patch bank $(PROOF_RAM) \
	  $(PROOF_SECDED_APART) $(PROOF_BANK_ENGINE) $(PROOF_CASES)/secded_single_invariants.sv

# The same miter in a bounded check, which fails with a counterexample
mutant-proofs-fault-bank-bmc:
	bash $(PROOF_SCRIPT) fault-bank-bmc $(PROOF_CASES)/update_reaches_max_stuck_0.patch bank $(PROOF_RAM) \
	  $(PROOF_SECDED_APART) --bmc 10 $(PROOF_CASES)/secded_single_invariants.sv

mutant-proofs:
	@status=0; \
	for name in $(PROOF_NAMES); do \
	  $(MAKE) --no-print-directory mutant-proofs-$$name || { echo "mutant-proofs: $$name not proved"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

vt-mix: $(BUILD)/flow/6_final.odb
	python3 scripts/vt_mix.py --def $(BUILD)/flow/6_final.def --out $(BUILD)/checks/vt_mix.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(BUILD)/flow/3_place.def
	signoff run $(SIGNOFF) --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

# The whole sign-off run of each stepping, SIGNOFF_CORES each, then the
# project's own checks of its final layout. Every check runs even after one
# has failed, and any failure fails the target. Each part builds what it
# needs from a clean checkout and fits in six hours at 8 cores. make signoff
# runs the parts one after the other: side by side, each sign-off process
# held over 20 GB and a 47 GB machine ran out of memory.
OWN_CHECKS    := check-floorplan check-flow vt-mix scan-shift clock-report reset-xcheck reset-crossing mutant-proofs
ECO_SIGNOFF   := signoff/$(TOP)_eco.toml
SIGNOFF_CORES ?= 8

views-eco: eco-gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_LAST) VIEWS_DIR=$(BUILD)/views/eco CORE_CLK_PERIOD_PS=800

# Shift through every chain of the revision's netlist, checked against its
# own scan order. The rounds add no flip-flop, so the chains' ends are the
# base's.
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_LAST)/6_final.v SCAN_CHAINS=$(BUILD)/flow/scan_chains.txt \
	  SCAN_ORDER=$(BUILD)/views/eco/$(TOP)_scan_chains.txt SCAN_DIR=$(BUILD)/scan_shift_eco

# Picture of the revision, with the cells that each round changed or added
# in that round's highlight colour
picture-eco: eco-gds
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_LAST)/6_final.def PICTURE_PNG=$(ECO_DIR)/layout.png \
	  PICTURE_CHANGES="$(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/changes.tsv)"

ECO_CHECKS    := eco-checks scan-shift-eco $(addprefix eco-equivalence-,$(ECO_ROUNDS))

signoff-base: gds picture views
	@status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-eco: eco-gds views-eco picture-eco
	@status=0; \
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Both parts, and the second even when the first fails
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
