# Token protocol models, checked with rumur

SHELL := /bin/bash

BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --pack-state off
CFLAGS := -O2 -mcx16

MODELS := token_messages token_cycle

# Rule that each fault variant removes, and the invariant that must catch it
FAULT_token_messages := BUGGY_RELEASE
CATCH_token_messages := token conservation
FAULT_token_cycle := BUGGY_DRAIN
CATCH_token_cycle := no packet can retire ahead of an older one of its flow

.PHONY: model model-faults $(MODELS) $(MODELS:%=%-fault) token_messages-liveness
.SECONDARY:

model: $(MODELS)

model-faults: $(MODELS:%=%-fault)

$(BUILD):
	mkdir -p $@

# Variants, with one switch of the model flipped
$(MODELS:%=$(BUILD)/%_fault.m): $(BUILD)/%_fault.m: %.m | $(BUILD)
	sed 's/^\(  $(FAULT_$*) :\) false;/\1 true;/' $< > $@
	grep -q '^  $(FAULT_$*) : true;' $@ || { echo "$@: $(FAULT_$*) not found in $<"; rm -f $@; exit 1; }

$(BUILD)/token_messages_liveness.m: token_messages.m | $(BUILD)
	sed 's/^\(  CHECK_SETTLING :\) false;/\1 true;/' $< > $@
	grep -q '^  CHECK_SETTLING : true;' $@ || { echo "$@: CHECK_SETTLING not found in $<"; rm -f $@; exit 1; }

# Verifiers
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%_fault.c) $(BUILD)/token_messages_liveness.c: %.c: %.m
	rumur $(RUMUR_FLAGS) --output $@ $<

VERIFIERS := $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%_fault) $(BUILD)/token_messages_liveness

$(VERIFIERS): %: %.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run passes on exit status 0 with rumur's own verdict, and a time-out fails
define run_model
	@start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "$@: exit $$status in $$(( $$(date +%s) - start )) s,$$(grep -m1 -E '^[[:space:]]+[0-9]+ states' $<.log)"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  sed -n '/error trace for the error/{n;n;p;q}' $<.log; grep 'not hit' $<.log; \
	  echo "$@: FAILED, see $<.log"; exit 1; \
	fi
endef

$(MODELS): %: $(BUILD)/%
	$(run_model)

# The liveness pass is slow, so it runs on its own and not as part of model
token_messages-liveness: $(BUILD)/token_messages_liveness
	$(run_model)

# A fault run passes only when rumur reports the expected invariant
$(MODELS:%=%-fault): %-fault: $(BUILD)/%_fault
	@start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "$@: exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 1 ] && grep -q 'invariant "$(CATCH_$*)" failed' $<.log; then \
	  echo "$@: caught by invariant \"$(CATCH_$*)\", trace in $<.log"; \
	else \
	  sed -n '/error trace for the error/{n;n;p;q}' $<.log; \
	  echo "$@: FAILED, the fault was not caught as expected"; exit 1; \
	fi
