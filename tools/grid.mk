# ----------------------------------------------------------------------------
# grid.mk    Static drop of the supply nets in laypnr
# ----------------------------------------------------------------------------

# The instance power is the sign-off's power report of the same layout
# (signoff run ... --only power), with each macro's fixed share added
GRID_LAYOUT   ?= $(FLOW_DIR)/6_final.odb
GRID_POWER    ?= $(BUILD)/signoff/power/power/instances.tsv
GRID_MACRO_MW ?= 3.0
GRID_DIR      ?= $(BUILD)/grid
GRID_CPUS     ?= 0

.PHONY: grid-drop

grid-drop:
	@test -s $(GRID_LAYOUT) || { echo "grid-drop: no layout $(GRID_LAYOUT)"; exit 1; }
	@test -s $(GRID_POWER) || { echo "grid-drop: no power report $(GRID_POWER)"; exit 1; }
	@mkdir -p $(GRID_DIR)
	@status=0; \
	for net in VDD VSS; do \
	  rm -f $(GRID_DIR)/$$net.voltage.csv; \
	  FLOW_RESULTS=$(GRID_DIR) GRID_DB=$(GRID_LAYOUT) GRID_NET=$$net GRID_OUT=$(GRID_DIR) \
	  GRID_SOURCES=signoff/power_sources.toml GRID_POWER=$(GRID_POWER) GRID_MACRO_MW=$(GRID_MACRO_MW) \
	  $(if $(GRID_PDN),GRID_PDN=$(GRID_PDN)) $(if $(GRID_IDEAL),GRID_IDEAL="$(GRID_IDEAL)") \
	    taskset -c $(GRID_CPUS) laypnr -threads 1 -no_splash -exit -log $(GRID_DIR)/$$net.log tools/grid_drop.tcl \
	    > /dev/null || { grep -h '^\[ERROR\|^Error' $(GRID_DIR)/$$net.log | tail -3; status=1; continue; }; \
	  python3 scripts/drop_map.py --csv $(GRID_DIR)/$$net.voltage.csv --net $$net --bin 1 \
	    --png $(GRID_DIR)/$$net.png || status=1; \
	done; \
	exit $$status
