# ----------------------------------------------------------------------------
# eco.mk    1.25 GHz timing ECO rounds in laypnr
# ----------------------------------------------------------------------------

TOP   ?= refcount_tracker
BUILD ?= build

# Base layout and results. A trial on another base gives both, for example
# ECO_BASE=build/flow_004 ECO_DIR=build/eco_trial.
ECO_BASE ?= $(FLOW_DIR)
ECO_DIR  ?= $(BUILD)/eco

ECO_PERIOD_PS ?= 800
ECO_ROUNDS    := 1 2 3
ECO_LAST      := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

ECO_THREADS ?= $(FLOW_THREADS)
ECO_CPUS    ?= $(FLOW_CPUS)

LAYPNR_ECO := taskset -c $(ECO_CPUS) laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_ENV    := DESIGN_SDC=$(FLOW_SDC) CORE_CLK_PERIOD_PS=$(ECO_PERIOD_PS) \
              FLOW_TOOL_OPTIONS=tools/flow_options.tcl ECO_TOOL_OPTIONS=tools/eco_options.tcl
ECO_COMMON := eco/common.tcl flow/settings.tcl tools/eco_options.tcl tools/flow_options.tcl $(FLOW_SDC)

.PHONY: eco eco-rounds eco-gds eco-timing eco-checks eco-touch eco-grid-check eco-vt-mix \
        $(addprefix eco-round,$(ECO_ROUNDS)) $(addprefix eco-equivalence-,$(ECO_ROUNDS))

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# The DEF of every round so far, for the instance count against the base
eco_round_defs = $(foreach round,$(wordlist 1,$(1),$(ECO_ROUNDS)),--round round$(round)=$(ECO_DIR)/round$(round)/6_final.def)

# Each round reads the database before it and writes its own last. A round
# over the touch budget, or one that changed the grid or a macro, loses its
# database and stops make. eco-equivalence-N proves round N's netlist equal
# to the frozen RTL.
define eco_round
$(ECO_DIR)/round$(1)/6_final.odb: $(2) $(ECO_BASE)/6_final.def eco/round$(1).tcl $(ECO_COMMON) \
                                  scripts/eco_touch.py scripts/grid_check.py
	rm -f $$@
	mkdir -p $(ECO_DIR)/logs
	ECO_START=$(2) ECO_RESULTS=$(ECO_DIR)/round$(1) FLOW_RESULTS=$(ECO_DIR)/round$(1) $(ECO_ENV) \
	  $(LAYPNR_ECO) -log $(ECO_DIR)/logs/round$(1).log eco/round$(1).tcl > /dev/null \
	  || { grep -h '^\[ERROR\|^Error' $(ECO_DIR)/logs/round$(1).log | tail -5; rm -f $$@; exit 1; }
	@grep -h '^ECO ' $(ECO_DIR)/logs/round$(1).log
	python3 scripts/eco_touch.py --base $(ECO_BASE)/6_final.def $(call eco_round_defs,$(1)) \
	  --out $(ECO_DIR)/round$(1)/touch.txt || { rm -f $$@; exit 1; }
	python3 scripts/grid_check.py --base $(ECO_BASE)/6_final.def --revised $(ECO_DIR)/round$(1)/6_final.def \
	  --out $(ECO_DIR)/round$(1)/grid_check.txt || { rm -f $$@; exit 1; }

$(ECO_DIR)/round$(1)/6_final.def $(ECO_DIR)/round$(1)/6_final.v $(ECO_DIR)/round$(1)/6_final.spef: \
  $(ECO_DIR)/round$(1)/6_final.odb ;

eco-round$(1): $(ECO_DIR)/round$(1)/6_final.odb

eco-equivalence-$(1): $(ECO_DIR)/round$(1)/6_final.v
	$(MAKE) --no-print-directory equivalence NETLIST=$$< EQCHECK_DIR=$(BUILD)/eqcheck_eco$(1) SYNTH_CPUS=$(ECO_CPUS)
endef

$(eval $(call eco_round,1,$(ECO_BASE)/6_final.odb))
$(eval $(call eco_round,2,$(ECO_DIR)/round1/6_final.odb))
$(eval $(call eco_round,3,$(ECO_DIR)/round2/6_final.odb))

# GDS of the last round, merged as the base's
$(ECO_LAST)/6_final.gds: $(ECO_LAST)/6_final.odb flow/merge_gds.py
	rm -f $@
	cd $(ECO_LAST) && klayout -zz -r $(CURDIR)/flow/merge_gds.py -rd def=6_final.def -rd gds=6_final.gds \
	  > $(CURDIR)/$(ECO_DIR)/logs/gds.log 2>&1 || { tail -5 $(CURDIR)/$(ECO_DIR)/logs/gds.log; exit 1; }

eco-gds: $(ECO_LAST)/6_final.gds
eco-rounds: eco-gds

# flow.mk's eco target names the base's closing ECO stage, so make eco
# builds that stage first and then every round
eco: eco-rounds

# ----------------------------------------------------------------------------
# Timing of the base and of every round, in both modes
# ----------------------------------------------------------------------------

ECO_MODES := func:constraints/func.sdc scan_shift:constraints/scan_shift.sdc

# Reads the results and never rebuilds them
eco-timing:
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $(ECO_DIR)/timing.txt
	@for layout in base=$(ECO_BASE) $(foreach round,$(ECO_ROUNDS),round$(round)=$(ECO_DIR)/round$(round)); do \
	  label=$${layout%%=*}; folder=$${layout#*=}; \
	  for mode in $(ECO_MODES); do \
	    name=$${mode%%:*}; sdc=$${mode#*:}; \
	    ECO_START=$$folder/6_final.odb ECO_RESULTS=$(ECO_DIR)/timing ECO_LABEL=$$label-$$name \
	      FLOW_RESULTS=$(ECO_DIR)/timing $(ECO_ENV) DESIGN_SDC=$$sdc \
	      $(LAYPNR_ECO) -log $(ECO_DIR)/logs/timing_$$label-$$name.log eco/report.tcl > /dev/null \
	      || { echo "eco-timing: no timing of $$label in $$name, see $(ECO_DIR)/logs/timing_$$label-$$name.log"; exit 1; }; \
	    grep -h '^ECO ' $(ECO_DIR)/logs/timing_$$label-$$name.log >> $(ECO_DIR)/timing.txt; \
	  done; \
	done
	@cat $(ECO_DIR)/timing.txt

# ----------------------------------------------------------------------------
# Checks of the revision against the base
# ----------------------------------------------------------------------------

eco-touch:
	python3 scripts/eco_touch.py --base $(ECO_BASE)/6_final.def $(call eco_round_defs,$(lastword $(ECO_ROUNDS))) \
	  --out $(ECO_DIR)/touch.txt

eco-grid-check:
	python3 scripts/grid_check.py --base $(ECO_BASE)/6_final.def --revised $(ECO_LAST)/6_final.def \
	  --out $(ECO_DIR)/grid_check.txt

eco-vt-mix:
	python3 scripts/vt_mix.py --def $(ECO_LAST)/6_final.def --out $(ECO_DIR)/vt_mix.txt

eco-checks:
	@status=0; \
	for check in eco-touch eco-grid-check eco-vt-mix; do \
	  $(MAKE) --no-print-directory $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
