# ----------------------------------------------------------------------------
# synth.mk    Synthesis (gatesyn) and equivalence (eqcheck) targets
# ----------------------------------------------------------------------------

TOP   ?= refcount_tracker
BUILD ?= build

# Both tools run on 8 threads, pinned to as many CPUs
SYNTH_CPUS ?= 0-7
PIN        := taskset -c $(SYNTH_CPUS)

# RTL in the order that design.json gives
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Slow-corner Liberty of every threshold flavour; the macro goes last, because
# the first file sets the time unit (ps) and the macro's view is in ns
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(strip $(foreach flavour,RVT LVT SLVT,\
               $(foreach group,INVBUF SIMPLE AO OA SEQ,\
                 $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram_256x128.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth synth-force equivalence

synth: $(SYNTH_NETLIST)

# The sum file changes only with the content of the inputs, so a touched but
# unchanged RTL file does not start synthesis again. Of design.json only the
# file list counts, since the bench's part of it changes more often.
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)

$(SYNTH_DIR).sum: $(SYNTH_INPUTS) synth-force
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_INPUTS) && echo "$(RTL_FILES)" && echo "$(SLOW_LIBS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-force: ;

$(SYNTH_NETLIST): $(SYNTH_DIR).sum
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SLOW_LIBS)" TMPDIR=/tmp $(PIN) gatesyn --run-record $(SYNTH_DIR)/run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-046' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
NETLIST     ?= $(SYNTH_NETLIST)
EQCHECK_DIR := $(BUILD)/eqcheck

comma := ,
empty :=
space := $(empty) $(empty)

equivalence: $(NETLIST)
	@test -n "$(RTL_FILES)" || { echo "eqcheck: design.json lists no RTL files"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	TMPDIR=/tmp $(PIN) gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) \
	  2> $(EQCHECK_DIR)/reference.log || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/remove_outputs.tcl $(NETLIST) $(EQCHECK_DIR)/in/netlist.v scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages; fi
	@golden_x=free; \
	if grep -q '^\(x\|z\|undriven\|full_case\|parallel_case\)\b' $(EQCHECK_DIR)/in/reference.findings; then \
	  golden_x=dont_care; \
	  echo "eqcheck: the RTL leaves values open (in/reference.findings), so x of the RTL may take any value"; \
	fi; \
	hints=; \
	if [ -d $(EQCHECK_DIR)/in/stages ]; then hints="'in/stages'"; fi; \
	sed -e '/^#/d' -e "s|@TOP@|$(TOP)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|$$hints|" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS)))|" \
	    tools/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(readlink -f $(EQCHECK_DIR)) && $(PIN) eqcheck --config job.yaml
