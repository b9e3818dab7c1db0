# ----------------------------------------------------------------------------
# simulation.mk    Testbench and reset checks in Poppy
# ----------------------------------------------------------------------------

TOP   ?= refcount_tracker
BUILD ?= build

POPPY_DIR     := $(BUILD)/poppy
POPPY_THREADS ?= 4
POPPY_CPUS    ?= 0-3
POPPY_SEED    ?= 1

# RTL in the order that design.json gives, then the macro and clock-gate models.
# RTL_DIR builds the bench and the reset crossing check from another RTL folder.
POPPY_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
POPPY_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
RTL_DIR      ?= rtl
RTL_FROM_DIR  = $(patsubst rtl/%,$(RTL_DIR)/%,$(POPPY_RTL))

# Poppy's default timescale is 1ns/1ns. The core clock's half period of
# 0.417 ns then rounds to zero delay, and a clock generator wakes itself
# forever at time 0, so every run takes the bench timescale of design.json.
POPPY_TIMESCALE ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])' 2>/dev/null)

POPPY := taskset -c $(POPPY_CPUS) poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
         --timescale $(POPPY_TIMESCALE) --seed $(POPPY_SEED)

XCHECK_BENCH := tb/reset_xcheck_tb.sv
XCHECK_TOP   := reset_xcheck_tb
XCHECK_LIMIT := 600

CROSSING_BENCH := tb/ahb_master.sv tb/reset_crossing_tb.sv
CROSSING_TOP   := reset_crossing_tb
CROSSING_LIMIT := 600

.PHONY: bench-simulator reset-xcheck reset-xcheck-mutant reset-crossing

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH_DIR    := $(POPPY_DIR)/bench
BENCH_LIMIT  := 300
BENCH_TOP    ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"])' 2>/dev/null)
BENCH_LISTED := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# Every run of tb/run.sh, the saturation run included, is taken from its list
# so that the two never part, and so are the runs of its three-bank build.
# Each run goes twice: in four states with the design starting at X, and
# with the design in two states from random flip-flop and memory contents,
# as the Verilator build starts it.
bench-simulator:
	@test -n "$(POPPY_RTL)" && test -n "$(BENCH_FILES)" && test -n "$(BENCH_TOP)" \
	  || { echo "FAIL bench-simulator  design.json lists no RTL or bench files"; exit 1; }
	@test -n "$(POPPY_TIMESCALE)" && test -n "$(BENCH_PERIOD)" \
	  || { echo "FAIL bench-simulator  design.json gives no bench timescale or core_clk period"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(RTL_FROM_DIR) $(POPPY_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/banks3
	@sed 's/^\(  parameter int BANKS = \)6$$/\13/' $(RTL_DIR)/refcount_tracker.sv > $(BENCH_DIR)/banks3/refcount_tracker.sv
	@grep -q '^  parameter int BANKS = 3$$' $(BENCH_DIR)/banks3/refcount_tracker.sv \
	  || { echo "FAIL bench-simulator  no bank count to set in $(RTL_DIR)/refcount_tracker.sv"; exit 1; }
	@printf '%s\n' $(patsubst $(RTL_DIR)/refcount_tracker.sv,$(BENCH_DIR)/banks3/refcount_tracker.sv,$(RTL_FROM_DIR)) \
	  $(POPPY_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/bench_banks3.f
	@sed -n '/^runs=($$/,/^)$$/{s/^ *"\(.*\)"$$/\1/p}' tb/run.sh > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "FAIL bench-simulator  no runs found in tb/run.sh"; exit 1; }
	@sed -n '/^runs_three_banks=($$/,/^)$$/{s/^ *"\(.*\)"$$/banks=3 \1/p}' tb/run.sh >> $(BENCH_DIR)/runs.txt
	@grep -q '^banks=3 ' $(BENCH_DIR)/runs.txt || { echo "FAIL bench-simulator  no three-bank runs found in tb/run.sh"; exit 1; }
	@$(BENCH_LISTED) > $(BENCH_DIR)/listed.txt || { echo "FAIL bench-simulator  no bench runs in design.json"; exit 1; }
	@while read -r run; do \
	  grep -qxF -e "$$run" $(BENCH_DIR)/runs.txt || { echo "FAIL bench-simulator  '$$run' of design.json is not run by tb/run.sh"; exit 1; }; \
	done < $(BENCH_DIR)/listed.txt
	@passed=0; failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^banks=3 /banks=3,/; s/^+//; s/ +/,/g; s/,+/,/g'); \
	  list=$(BENCH_DIR)/bench.f; \
	  case "$$run" in banks=3\ *) list=$(BENCH_DIR)/bench_banks3.f; run=$${run#banks=3 };; esac; \
	  for start in unknown random; do \
	    state=""; \
	    [ $$start = random ] && state="--two-state=random:$(POPPY_SEED) --two-state-module $(TOP)"; \
	    log=$(BENCH_DIR)/$$name.$$start.log; \
	    begin=$$(date +%s.%N); \
	    timeout $(BENCH_LIMIT) $(POPPY) $$state -f $$list --top $(BENCH_TOP) \
	      $$run +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    notes=$$(grep -h -e '^FIGURE' -e 'rate' $$log | tr '\n' ' '); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
	       && ! grep -q -e 'BENCH FAIL' -e 'BENCH ERROR' -e '^ERROR' -e '^FATAL' -e 'poppy: error' $$log; then \
	      verdict=pass; passed=$$((passed + 1)); \
	    else \
	      verdict=FAIL; failed=$$((failed + 1)); notes="exit $$status, see $$log"; \
	    fi; \
	    printf '%-34s %-7s %-4s %6.1f s  %s\n' "$$name" $$start $$verdict $$seconds "$$notes"; \
	  done; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed, logs in $(BENCH_DIR)"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

# Runs the bench on a file list and leaves the exit code in NAME.status.
# Arguments: run name, RTL files.
define xcheck_run
	@test -n "$(2)" || { echo "$(1): design.json lists no RTL files"; exit 1; }
	@test -n "$(POPPY_TIMESCALE)" || { echo "$(1): design.json gives no bench timescale"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(2) $(POPPY_MODELS) $(XCHECK_BENCH) > $(POPPY_DIR)/$(1).f
	@timeout $(XCHECK_LIMIT) $(POPPY) -f $(POPPY_DIR)/$(1).f --top $(XCHECK_TOP) > $(POPPY_DIR)/$(1).log 2>&1; \
	  echo $$? > $(POPPY_DIR)/$(1).status
	@cat $(POPPY_DIR)/$(1).log
endef

# Only exit code 0 with the pass line and no error passes
reset-xcheck:
	$(call xcheck_run,reset_xcheck,$(POPPY_RTL))
	@status=$$(cat $(POPPY_DIR)/reset_xcheck.status); \
	if [ "$$status" -eq 0 ] && grep -q '^RESET XCHECK PASS$$' $(POPPY_DIR)/reset_xcheck.log \
	   && ! grep -q '^\(ERROR\|FATAL\)\|poppy: error' $(POPPY_DIR)/reset_xcheck.log; then \
	  echo "PASS reset-xcheck   no control output unknown after reset"; \
	else \
	  echo "FAIL reset-xcheck   exit $$status, see $(POPPY_DIR)/reset_xcheck.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Reset crossing check
# ----------------------------------------------------------------------------

# Resets in every cycle of a register transfer, against the bridge's clock
# edges. Only exit code 0 with the pass line and no error passes.
reset-crossing:
	@test -n "$(POPPY_RTL)" || { echo "FAIL reset-crossing  design.json lists no RTL files"; exit 1; }
	@test -n "$(POPPY_TIMESCALE)" || { echo "FAIL reset-crossing  design.json gives no bench timescale"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(RTL_FROM_DIR) $(POPPY_MODELS) $(CROSSING_BENCH) > $(POPPY_DIR)/reset_crossing.f
	@timeout $(CROSSING_LIMIT) $(POPPY) -f $(POPPY_DIR)/reset_crossing.f --top $(CROSSING_TOP) \
	  > $(POPPY_DIR)/reset_crossing.log 2>&1; \
	status=$$?; \
	grep -e '^CROSSING ERROR' -e '^trials:' -e '^results:' -e '^crossing:' $(POPPY_DIR)/reset_crossing.log; \
	if [ $$status -eq 0 ] && grep -q '^RESET CROSSING PASS$$' $(POPPY_DIR)/reset_crossing.log \
	   && ! grep -q '^\(ERROR\|FATAL\)\|poppy: error\|CROSSING ERROR\|BENCH ERROR' $(POPPY_DIR)/reset_crossing.log; then \
	  echo "PASS reset-crossing  bridge signals change only on their own clock or reset"; \
	else \
	  echo "FAIL reset-crossing  exit $$status, see $(POPPY_DIR)/reset_crossing.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Mutant of the reset check
# ----------------------------------------------------------------------------

# The input-queue credits of command_ingress lose their reset in a copy under
# build/. The check passes here only if the bench then finds cmd0_ready unknown.
XCHECK_MUTANT_DIR  := $(POPPY_DIR)/mutant
XCHECK_MUTANT_FILE := rtl/command_ingress.sv
XCHECK_MUTANT_RTL   = $(patsubst $(XCHECK_MUTANT_FILE),$(XCHECK_MUTANT_DIR)/$(notdir $(XCHECK_MUTANT_FILE)),$(POPPY_RTL))

reset-xcheck-mutant:
	@mkdir -p $(XCHECK_MUTANT_DIR)
	sed "s/credits\[b\] <= CREDIT_BITS'(CREDITS);/credits[b] <= credits_next[b];/" $(XCHECK_MUTANT_FILE) \
	  > $(XCHECK_MUTANT_DIR)/$(notdir $(XCHECK_MUTANT_FILE))
	@! cmp -s $(XCHECK_MUTANT_FILE) $(XCHECK_MUTANT_DIR)/$(notdir $(XCHECK_MUTANT_FILE)) \
	  || { echo "FAIL reset-xcheck-mutant  the credit reset was not found in $(XCHECK_MUTANT_FILE)"; exit 1; }
	$(call xcheck_run,reset_xcheck_mutant,$(XCHECK_MUTANT_RTL))
	@status=$$(cat $(POPPY_DIR)/reset_xcheck_mutant.status); \
	if [ "$$status" -eq 1 ] && grep -q 'cmd0_ready is unknown' $(POPPY_DIR)/reset_xcheck_mutant.log; then \
	  echo "PASS reset-xcheck-mutant  the bench finds cmd0_ready unknown without the credit reset"; \
	else \
	  echo "FAIL reset-xcheck-mutant  exit $$status and no unknown cmd0_ready, see $(POPPY_DIR)/reset_xcheck_mutant.log"; \
	  exit 1; \
	fi
