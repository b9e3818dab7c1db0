# ----------------------------------------------------------------------------
# views.mk    Hand-off views of the routed layout in laypnr
# ----------------------------------------------------------------------------

# The second stepping's views take their own FLOW_DIR, VIEWS_DIR and
# CORE_CLK_PERIOD_PS
VIEWS_DIR       ?= $(BUILD)/views/base
VIEWS_CORNERS   := SS TT FF
VIEWS_MODEL_SDC := $(VIEWS_DIR)/$(TOP)_func_model.sdc

# The views take at most 4 threads, pinned like the flow's
VIEWS_THREADS := $(shell threads=$(FLOW_THREADS); echo $$(( threads < 4 ? threads : 4 )))
VIEWS_CPUS    := 0-$(shell echo $$(($(VIEWS_THREADS) - 1)))

VIEWS_LAYPNR := taskset -c $(VIEWS_CPUS) laypnr -threads $(VIEWS_THREADS) -no_splash -exit
VIEWS_ENV    := FLOW_RESULTS=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=constraints/func.sdc \
                SHIFT_SDC=constraints/scan_shift.sdc MODEL_SDC=$(VIEWS_MODEL_SDC) \
                $(if $(CORE_CLK_PERIOD_PS),CORE_CLK_PERIOD_PS=$(CORE_CLK_PERIOD_PS))

VIEWS_LAYOUT_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v \
                      $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_scan_shift.sdc
VIEWS_SCAN_CHAINS  := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEWS_FILES        := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT_FILES) $(VIEWS_SCAN_CHAINS) \
                      $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

.PHONY: views views-force scan-order

views: $(VIEWS_DIR)/checks.txt
	@cat $<

# ----------------------------------------------------------------------------
# Content sum
# ----------------------------------------------------------------------------

# The routed layout is hashed, not named as a prerequisite, so that asking for
# the views never starts a stage of the flow. The views are rebuilt when the
# layout, the scripts, the constraints or the core period change.
VIEWS_LAYOUT := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
VIEWS_INPUTS := flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/scan_shift.sdc

views-force: ;

$(VIEWS_DIR)/inputs.sum: $(VIEWS_INPUTS) views-force
	@mkdir -p $(VIEWS_DIR)/logs
	@{ sha256sum $(VIEWS_LAYOUT) $(VIEWS_INPUTS) && echo "$(CORE_CLK_PERIOD_PS)"; } > $@.new \
	  || { rm -f $@.new; echo "views: no routed layout in $(FLOW_DIR)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

define views_run
	$(VIEWS_ENV) $(2) $(VIEWS_LAYPNR) -log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl > /dev/null \
	  || { grep -h '^\[ERROR\|^Error\|^FAIL' $(VIEWS_DIR)/logs/$(1).log | tail -5; exit 1; }
endef

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs.sum
	cp $(FLOW_DIR)/6_final.gds $@.part && mv $@.part $@

$(VIEWS_LAYOUT_FILES) &: $(VIEWS_DIR)/inputs.sum
	rm -f $(VIEWS_LAYOUT_FILES)
	$(call views_run,layout,VIEWS_STEP=layout)

scan-order: $(VIEWS_SCAN_CHAINS)

$(VIEWS_SCAN_CHAINS): $(VIEWS_DIR)/inputs.sum
	rm -f $@
	$(call views_run,scan_chains,VIEWS_STEP=scan_chains)

# The models are written without the driving cell, so that no input driver
# is counted into their arcs, where the top counts its own
$(VIEWS_MODEL_SDC): constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.part
	@if grep -q 'set_driving_cell' $@.part; then echo "views: a driving cell is left in $@"; rm $@.part; exit 1; fi
	mv $@.part $@

# Each corner in a session of its own, because with several corners loaded
# the fast model can take the slow clock-to-output
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/inputs.sum $(VIEWS_MODEL_SDC)
	rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef
	$(call views_run,model_$*,VIEWS_STEP=model VIEWS_CORNER=$*)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/checks.txt: $(VIEWS_FILES)
	@rm -f $@
	@for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@cmp -s $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(TOP).gds || { echo "views: the GDS differs from the layout's"; exit 1; }
	@for mode in func scan_shift; do \
	  for clock in core_clk hclk; do \
	    grep -q "create_clock -name $$clock" $(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	      || { echo "views: no clock $$clock in the $$mode constraints"; exit 1; }; \
	  done; \
	done
	$(call views_run,check_abstract,VIEWS_STEP=check_abstract)
	$(call views_run,check_netlist,VIEWS_STEP=check_netlist VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef)
	$(call views_run,check_physical,VIEWS_STEP=check_netlist VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP)_physical.v)
	@grep -h '^PASS\|^FAIL' $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/logs/model_$(corner).log) \
	  $(VIEWS_DIR)/logs/scan_chains.log $(VIEWS_DIR)/logs/check_abstract.log $(VIEWS_DIR)/logs/check_netlist.log \
	  $(VIEWS_DIR)/logs/check_physical.log > $@.part
	@ls -l $(VIEWS_FILES) | awk '{printf "VIEW %-16s %s\n", $$5, $$9}' >> $@.part
	@mv $@.part $@
