# ----------------------------------------------------------------------------
# Makefile    Build, flow and sign-off targets of the tracker
# ----------------------------------------------------------------------------

TOP        := refcount_tracker
BUILD      := build
SIGNOFF    := signoff/$(TOP).toml
THREADS    ?= 8

export TMPDIR := /tmp

.PHONY: all model bench bench-verilator synth floorplan place cts route final flow early signoff ci views views-eco check-floorplan vt-mix clean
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
# Checks of the final layout
# ----------------------------------------------------------------------------

vt-mix: $(BUILD)/flow/6_final.odb
	python3 scripts/vt_mix.py --def $(BUILD)/flow/6_final.def --out $(BUILD)/checks/vt_mix.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(BUILD)/flow/3_place.def
	signoff run $(SIGNOFF) --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

# The whole sign-off run of each stepping, then the project's own checks of
# the final layouts. Every check runs even after one has failed, and any
# failure fails the target.
OWN_CHECKS := check-floorplan check-flow vt-mix scan-shift clock-report reset-xcheck
ECO_SIGNOFF := signoff/$(TOP)_eco.toml

views-eco: eco-gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_LAST) VIEWS_DIR=$(BUILD)/views/eco CORE_CLK_PERIOD_PS=800

signoff: gds picture views eco-gds views-eco
	@status=0; \
	signoff run $(SIGNOFF) -j 4 --out $(BUILD)/signoff/full || status=1; \
	signoff run $(ECO_SIGNOFF) -j 4 --out $(BUILD)/signoff/eco || status=1; \
	for check in $(OWN_CHECKS) eco-checks $(addprefix eco-equivalence-,$(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
