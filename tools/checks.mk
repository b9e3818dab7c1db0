# ----------------------------------------------------------------------------
# checks.mk    Scan shift simulation and clock-tree report
# ----------------------------------------------------------------------------

BUILD ?= build

CHECK_THREADS ?= 4
CHECK_CPUS    ?= 0-$(shell echo $$(($(CHECK_THREADS) - 1)))
CHECK_FLOW    ?= $(BUILD)/flow
CHECKS_DIR    := $(BUILD)/checks

.PHONY: scan-shift clock-report

# ----------------------------------------------------------------------------
# Scan shift simulation (Poppy)
# ----------------------------------------------------------------------------

# NETLIST also names the equivalence check's netlist, so only a value given
# on the command line or in the environment is taken here
ifneq ($(filter command line environment,$(origin NETLIST)),)
SCAN_NETLIST := $(NETLIST)
else
SCAN_NETLIST := $(CHECK_FLOW)/6_final.v
endif
SCAN_CHAINS ?= $(CHECK_FLOW)/scan_chains.txt
SCAN_ORDER  ?= $(VIEWS_DIR)/$(TOP)_scan_chains.txt
SCAN_DIR    ?= $(BUILD)/scan_shift

# Four states, so every flip-flop and memory word starts at X. The netlist
# and the cell models carry no timescale and take 1ns/1ps.
SCAN_SIMULATOR := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                  --timescale 1ns/1ps --seed 1 --top scan_shift_tb

# The check reads the flow's results and the scan order of the views, and
# never rebuilds them
scan-shift:
	NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_CHAINS) ORDER=$(SCAN_ORDER) SCAN_BUILD=$(SCAN_DIR) SIMULATOR="$(SCAN_SIMULATOR)" \
	  taskset -c $(CHECK_CPUS) bash scripts/scan_shift/run.sh

# ----------------------------------------------------------------------------
# Clock-tree report (laypnr)
# ----------------------------------------------------------------------------

CLOCK_REPORT := $(CHECKS_DIR)/clock_report.txt

# laypnr prints the report's lines among its own, so the table is shown from
# the file, and a run that leaves no verdict fails
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CLOCK_REPORT)
	@FLOW_RESULTS=$(CHECK_FLOW) CLOCK_REPORT=$(CLOCK_REPORT) \
	  taskset -c $(CHECK_CPUS) laypnr -threads $(CHECK_THREADS) -no_splash -exit \
	  -log $(CHECKS_DIR)/clock_report.log scripts/clock_report.tcl > /dev/null; \
	status=$$?; \
	if [ ! -s $(CLOCK_REPORT) ]; then \
	  grep -h '^\[ERROR\|^Error' $(CHECKS_DIR)/clock_report.log | tail -5; \
	  echo "CLOCK REPORT FAIL: no report, see $(CHECKS_DIR)/clock_report.log"; \
	  exit 1; \
	fi; \
	cat $(CLOCK_REPORT); \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CLOCK_REPORT))" != "CLOCK REPORT PASS" ]; then \
	  exit 1; \
	fi
