# ----------------------------------------------------------------------------
# mutant_proofs.mk    Proofs of surviving mutants in eqcheck
# ----------------------------------------------------------------------------

BUILD ?= build

MUTANT_CASES    := tests/cases/mutants
MUTANT_DIR      := $(BUILD)/mutant_proofs
MUTANT_THREADS  ?= 4
MUTANT_CPUS     ?= 4-7
MUTANT_BUDGET_S ?= 480
MUTANT_PIN      := taskset -c $(MUTANT_CPUS)

# The generic dump checks that the library can map, so it needs an inverter,
# a buffer and a NAND beside the clock gate and the macro
MUTANT_LIBS := $(filter %_INVBUF_RVT_SS_nldm_220122.lib.gz %_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                        %_SEQ_RVT_SS_nldm_220123.lib %/fakeram_256x128.lib,$(SLOW_LIBS))

.PHONY: mutant-equivalence mutant-equivalence-fault mutant-equivalence-conflict-alone

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

# Arguments: target suffix, patch name, top module, proof-only files read on
# both sides, and RTL files that those replace. Both references are the RTL as
# gatesyn ref writes it. eqcheck reads no word cells in a candidate,
# so the mutated copy is also lowered to Yosys's gate cells (gatesyn's dump
# after bit blasting), and a first job proves that lowering against the
# mutated reference before the second proves it against the frozen RTL.
# The job runs in the real folder with its inputs one level below.
define mutant_proof
.PHONY: mutant-equivalence-$(1)
mutant-equivalence-$(1):
	@test -n "$(RTL_FILES)" || { echo "mutant-equivalence: design.json lists no RTL files"; exit 1; }
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/copy
	cp -r rtl $(MUTANT_DIR)/$(1)/copy/rtl
	patch --batch --forward --quiet -p1 -d $(MUTANT_DIR)/$(1)/copy < $(MUTANT_CASES)/$(2).patch
	$(MUTANT_PIN) gatesyn ref --top $(3) $(addprefix --lib ,$(MUTANT_LIBS)) \
	  --findings $(MUTANT_DIR)/$(1)/in/golden.findings -o $(MUTANT_DIR)/$(1)/in/golden.v $(filter-out $(5),$(RTL_FILES)) $(4) \
	  2> $(MUTANT_DIR)/$(1)/reference_golden.log || { tail -20 $(MUTANT_DIR)/$(1)/reference_golden.log; exit 1; }
	$(MUTANT_PIN) gatesyn ref --top $(3) $(addprefix --lib ,$(MUTANT_LIBS)) \
	  --findings $(MUTANT_DIR)/$(1)/in/mutated.findings -o $(MUTANT_DIR)/$(1)/in/mutated.v \
	  $(addprefix $(MUTANT_DIR)/$(1)/copy/,$(filter-out $(5),$(RTL_FILES))) $(4) \
	  2> $(MUTANT_DIR)/$(1)/reference_mutated.log || { tail -20 $(MUTANT_DIR)/$(1)/reference_mutated.log; exit 1; }
	$(MUTANT_PIN) gatesyn --top $(3) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
	  --same-polarity --registers keep --block --dump blast=$(MUTANT_DIR)/$(1)/in/mutated.gates.v --stop-after blast \
	  $(addprefix $(MUTANT_DIR)/$(1)/copy/,$(filter-out $(5),$(RTL_FILES))) $(4) \
	  2> $(MUTANT_DIR)/$(1)/dump.log || { tail -20 $(MUTANT_DIR)/$(1)/dump.log; exit 1; }
	@if grep -q '^\(x\|z\|undriven\|full_case\|parallel_case\)\b' $(MUTANT_DIR)/$(1)/in/*.findings; then \
	  echo "mutant-equivalence: the RTL leaves values open, which unset_registers: coupled cannot take"; \
	  grep '^\(x\|z\|undriven\|full_case\|parallel_case\)\b' $(MUTANT_DIR)/$(1)/in/*.findings; exit 1; \
	fi
	@for job in lowering proof; do \
	  if [ $$$$job = lowering ]; then golden=mutated; else golden=golden; fi; \
	  sed -e '/^#/d' -e "s|@TOP@|$(3)|" -e "s|@GOLDEN@|$$$$golden|g" -e "s|@JOB@|$$$$job|" \
	      -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" \
	      -e "s|@CONTROL_RULE@|$(MUTANT_CONTROL_RULE)|" \
	      -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(MUTANT_LIBS)))|" \
	      tools/eqcheck/mutant_job.yaml > $(MUTANT_DIR)/$(1)/$$$$job.yaml; \
	done
	@cd $$$$(readlink -f $(MUTANT_DIR)/$(1)) && for job in lowering proof; do \
	  start=$$$$(date +%s); \
	  $(MUTANT_PIN) eqcheck --config $$$$job.yaml > $$$$job.out 2>&1; status=$$$$?; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  echo "$$$$job exit $$$$status, $$$$seconds s" | tee -a result.txt; \
	  grep -h 'Verdict:' $$$$job.out | sed 's/^\(\[[^]]*\] \)*//' | tee -a result.txt; \
	  grep -h 'Found difference\|diagnosis:' $$$$job.out | sed 's/^\(\[[^]]*\] \)*//' | tee -a result.txt; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done
endef

MUTANT_CONTROL_RULE ?= on

MUTANT_QUEUE_IN_BANK := $(MUTANT_CASES)/conflict_queue_in_bank.sv
MUTANT_WRITTEN_DATA  := $(MUTANT_CASES)/sram_256x128_written_data.sv

$(eval $(call mutant_proof,conflict-tag0-combine,conflict_tag0_combine_stuck_0,conflict_queue_in_bank,$(MUTANT_QUEUE_IN_BANK),))
$(eval $(call mutant_proof,issue-inject,issue_inject_update_stuck_1,bank,$(MUTANT_WRITTEN_DATA),rtl/sram_256x128.sv))
$(eval $(call mutant_proof,secded-single,secded_correct_single_stuck_1,bank,$(MUTANT_WRITTEN_DATA),rtl/sram_256x128.sv))
$(eval $(call mutant_proof,conflict-alone,conflict_tag0_combine_stuck_0,bank_conflict_queue,,))
$(eval $(call mutant_proof,fault,conflict_tag0_enable_stuck_1,conflict_queue_in_bank,$(MUTANT_QUEUE_IN_BANK),))

# ----------------------------------------------------------------------------
# All proofs
# ----------------------------------------------------------------------------

MUTANT_PROOFS := conflict-tag0-combine issue-inject secded-single

mutant-equivalence:
	rm -rf $(MUTANT_DIR)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-equivalence-$$proof || { echo "mutant-equivalence: $$proof failed"; status=1; }; \
	done; \
	exit $$status
