# ----------------------------------------------------------------------------
# Makefile    Build and check the Murphi models
# ----------------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS ?= 4
CPUS    ?= 0-3
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16 -std=gnu11

MODELS   := protocol bank_pipeline bank_pipeline_upset

# Wrong variants: model, constant set true, message the check must print
VARIANTS := protocol:WRONG_FREE_PER_MEMBER:deadlock\|liveness \
            protocol:WRONG_SHORT_EGRESS:deadlock\|liveness \
            protocol:WRONG_BYPASS_FIRST:order \
            bank_pipeline_upset:WRONG_FLAG_DROPPED:data \
            bank_pipeline_upset:WRONG_OLDER_SOURCE:data \
            bank_pipeline:WRONG_BYPASS_FIRST:order \
            bank_pipeline:WRONG_NO_WRITE_SLOT:port \
            bank_pipeline:WRONG_NO_RULE_2:data

.PHONY: model variants clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

variants: $(foreach v,$(VARIANTS),$(BUILD)/$(word 1,$(subst :, ,$(v)))-$(word 2,$(subst :, ,$(v))).fail)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Second pipeline run: uncorrectable upsets and three egress credits, with one
# extent to stay within LIMIT
$(BUILD)/bank_pipeline_upset.m: bank_pipeline.m | $(BUILD)
	sed -e 's/^\( *UPSETS *: *\)false;/\1true;/' \
	    -e 's/^\( *EXTENTS *: *\)2;/\11;/' \
	    -e 's/^\( *EGRESS_CREDITS *: *\)2;/\13;/' $< > $@
	grep -q '^ *UPSETS *: *true;' $@
	grep -q '^ *EXTENTS *: *1;' $@
	grep -q '^ *EGRESS_CREDITS *: *3;' $@

# The verifier exits non-zero on an error, and a run that hits LIMIT seconds fails too
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(LIMIT) taskset -c $(CPUS) $< > $@.part 2>&1 ; \
	  status=$$? ; tail -4 $@.part ; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part ; then \
	    echo "$*: FAIL (exit $$status)" ; exit 1 ; fi
	mv $@.part $@

# ----------------------------------------------------------------------------
# Wrong variants, each of which must fail with its expected message
# ----------------------------------------------------------------------------

define variant_rules
$(BUILD)/$(1)-$(2).m: $(BUILD)/$(1).m
	sed -e 's/^\( *$(2) *: *\)false;/\1true;/' $$< > $$@
	grep -q '^ *$(2) *: *true;' $$@

$(BUILD)/$(1)-$(2).fail: $(BUILD)/$(1)-$(2).bin
	timeout $(LIMIT) taskset -c $(CPUS) $$< > $$@.part 2>&1 ; \
	  status=$$$$? ; \
	  if [ $$$$status -eq 124 ] || grep -q "No error found" $$@.part ; then \
	    echo "$(1) with $(2): not caught" ; exit 1 ; fi ; \
	  if ! grep -q -i "$(3)" $$@.part ; then \
	    echo "$(1) with $(2): failed without the expected $(3) message" ; exit 1 ; fi
	grep -m 1 -i -B 1 "$(3)" $$@.part
	mv $$@.part $$@
endef

$(foreach v,$(VARIANTS),$(eval $(call variant_rules,$(word 1,$(subst :, ,$(v))),$(word 2,$(subst :, ,$(v))),$(word 3,$(subst :, ,$(v))))))

clean:
	rm -rf $(BUILD)
