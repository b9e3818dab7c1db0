# ----------------------------------------------------------------------------
# Makefile    Build, flow and sign-off targets of the tracker
# ----------------------------------------------------------------------------

TOP        := refcount_tracker
BUILD      := build
SIGNOFF    := signoff/$(TOP).toml
THREADS    ?= 8

export TMPDIR := /tmp

.PHONY: all model bench synth floorplan place cts route final flow early signoff ci views check-floorplan vt-mix clean
all: flow

# ----------------------------------------------------------------------------
# Tool-specific stages
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/flow.mk
include tools/views.mk
include tools/poppy.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

bench:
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

signoff: final
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/full

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
