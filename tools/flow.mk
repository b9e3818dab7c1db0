# ----------------------------------------------------------------------------
# flow.mk    Layout stages in laypnr, GDS merge and picture
# ----------------------------------------------------------------------------

TOP   ?= refcount_tracker
BUILD ?= build

FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC     ?= constraints/func.sdc

# laypnr runs on a fixed thread count, pinned to as many CPUs (4 also serves)
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-$(shell echo $$(($(FLOW_THREADS) - 1)))

# laypnr's tree builder turns the latency set on register and macro clock
# pins into real skew only with this option. Another tool names its own.
CTS_ARGS ?= -latency_as_skew

LAYPNR   := taskset -c $(FLOW_CPUS) laypnr -threads $(FLOW_THREADS) -no_splash -exit
FLOW_ENV := FLOW_RESULTS=$(FLOW_DIR) DESIGN_NETLIST=$(FLOW_NETLIST) DESIGN_SDC=$(FLOW_SDC) \
            CTS_ARGS="$(CTS_ARGS)" FLOW_TOOL_OPTIONS=tools/flow_options.tcl

.PHONY: floorplan place cts global-route detail-route eco route final gds picture flow check-floorplan check-flow flow-force

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A stage's sum file is rewritten only when the content of its inputs
# changes, so a stage reruns after a real change and not after a touch
define stage_sum
$(FLOW_DIR)/$(1).sum: $(2) flow-force
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(2) && echo "$(3)"; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

flow-force: ;

FLOW_COMMON := flow/settings.tcl $(FLOW_SDC) tools/flow_options.tcl

$(eval $(call stage_sum,2_floorplan,$(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl,))
$(eval $(call stage_sum,3_place,$(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl,))
$(eval $(call stage_sum,4_cts,$(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_reorder.tcl,$(CTS_ARGS)))
$(eval $(call stage_sum,5_1_global_route,$(FLOW_DIR)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl,))
$(eval $(call stage_sum,5_2_route,$(FLOW_DIR)/5_1_global_route.odb $(FLOW_COMMON) flow/route.tcl,))
$(eval $(call stage_sum,5_route,$(FLOW_DIR)/5_2_route.odb $(FLOW_COMMON) flow/eco.tcl,))
$(eval $(call stage_sum,6_final,$(FLOW_DIR)/5_route.odb $(FLOW_COMMON) flow/finish.tcl,))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage writes its database last, so a failed run leaves none behind
define stage_run
	rm -f $@
	$(FLOW_ENV) $(LAYPNR) -log $(FLOW_DIR)/logs/$(basename $(notdir $@)).log $(1) > /dev/null \
	  || { grep -h '^\[ERROR\|^Error' $(FLOW_DIR)/logs/$(basename $(notdir $@)).log | tail -5; exit 1; }
endef

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sum
	$(call stage_run,flow/floorplan.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sum
	$(call stage_run,flow/place.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sum
	$(call stage_run,flow/cts.tcl)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.sum
	$(call stage_run,flow/global_route.tcl)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.sum
	$(call stage_run,flow/route.tcl)

# The closing ECO repairs the last misses on extracted wires
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sum
	$(call stage_run,flow/eco.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(call stage_run,flow/finish.tcl)

# The DEF and netlist of a stage come with its database. Rules that use them
# depend on the database, whose time make checks after the stage has run.
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb ;
$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb ;
$(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.v: $(FLOW_DIR)/5_route.odb ;
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_global_route.odb
detail-route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_route.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb
flow: gds picture

# ----------------------------------------------------------------------------
# GDS merge and picture (open tools)
# ----------------------------------------------------------------------------

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/merge_gds.py
	rm -f $@
	cd $(FLOW_DIR) && klayout -zz -r $(CURDIR)/flow/merge_gds.py -rd def=6_final.def -rd gds=6_final.gds \
	  > logs/6_gds.log 2>&1 || { tail -5 logs/6_gds.log; exit 1; }

gds: $(FLOW_DIR)/6_final.gds

PICTURE_STAGE ?= 6_final
PICTURE_DEF   ?= $(FLOW_DIR)/$(PICTURE_STAGE).def
PICTURE_PNG   ?= $(FLOW_DIR)/layout.png
PICTURE_CHANGES ?=
PICTURE_RESOLUTION ?= 1.0

picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) \
	  PICTURE_CHANGES="$(PICTURE_CHANGES)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl \
	  > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@test -s $(PICTURE_PNG) || { echo "picture: no $(PICTURE_PNG)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/5_route.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --placed $(FLOW_DIR)/3_place.def --routed $(FLOW_DIR)/5_route.def
	@cmp -s $(FLOW_DIR)/power_sources.toml signoff/power_sources.toml \
	  && echo "PASS power sources  signoff/power_sources.toml equals the grid's" \
	  || { echo "FAIL power sources  signoff/power_sources.toml differs from $(FLOW_DIR)/power_sources.toml"; exit 1; }

# laypnr words a query of the SDC that finds nothing as a warning with
# "not found", and each of them fails the check
check-flow: $(FLOW_DIR)/5_route.odb
	$(FLOW_ENV) $(LAYPNR) -log $(FLOW_DIR)/logs/check_flow.log flow/check_flow.tcl > /dev/null; \
	status=$$?; \
	grep -h '^PASS\|^FAIL' $(FLOW_DIR)/logs/check_flow.log; \
	unmatched=$$(grep -c '^\[WARNING STA-[0-9]*\].*not found' $(FLOW_DIR)/logs/check_flow.log); \
	if [ "$$unmatched" -ne 0 ]; then \
	  echo "FAIL sdc            $$unmatched SDC queries match nothing:"; \
	  grep -h '^\[WARNING STA-[0-9]*\].*not found' $(FLOW_DIR)/logs/check_flow.log | head -5; \
	  exit 1; \
	fi; \
	echo "PASS sdc            every SDC query matches"; \
	exit $$status
