# ----------------------------------------------------------------------------
# poppy.mk    Four-state reset simulation in Poppy
# ----------------------------------------------------------------------------

TOP   ?= refcount_tracker
BUILD ?= build

POPPY_DIR     := $(BUILD)/poppy
POPPY_THREADS ?= 4
POPPY_CPUS    ?= 0-3
POPPY_SEED    ?= 1

# RTL in the order that design.json gives, then the macro and clock-gate models
POPPY_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
POPPY_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv

# Poppy's default timescale is 1ns/1ns. The core clock's half period of
# 0.417 ns then rounds to zero delay, and a clock generator wakes itself
# forever at time 0, so every run takes the bench timescale of design.json.
POPPY_TIMESCALE ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])' 2>/dev/null)

POPPY := taskset -c $(POPPY_CPUS) poppy sim --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
         --timescale $(POPPY_TIMESCALE) --seed $(POPPY_SEED)

XCHECK_BENCH := tb/reset_xcheck_tb.sv
XCHECK_TOP   := reset_xcheck_tb
XCHECK_LIMIT := 600

.PHONY: reset-xcheck reset-xcheck-mutant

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
