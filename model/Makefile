MODEL_BUILD ?= ../build/model
RUMUR ?= rumur
THREADS ?= 2
LIMIT ?= 300

MODELS := messages messages_reset messages_victim messages_shared pipeline pipeline_victim pipeline_flush \
          pipeline_shared

# rule switches that, set to 0, give back the text that failed
WRITTEN := messages:REMAP_AT_PACKET messages:OLDER_NOT_HELD messages:STALE_FOR_WAITERS \
           messages_reset:NO_PACKET_IN_SYNC messages_reset:READY_AFTER_SYNC \
           messages:OWN_READ messages:OWN_SLOT \
           pipeline:PIN_FROM_DIRECTORY pipeline:VALID_AT_COMPARE pipeline:WOKEN_UNTIL_COMPARE \
           pipeline:OWN_READ pipeline:ECHO_WITH_INVALIDATE \
           messages_shared:SHARED_FILL pipeline_shared:SHARED_FILL

.PHONY: all written rumur clean
.SECONDARY:

all: $(MODELS:%=run-%)

rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur is not installed (Debian package rumur), the models cannot run"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# MODEL SOURCES
$(MODEL_BUILD)/messages.m: messages.m | $(MODEL_BUILD)
	cp $< $@

# Resets run with one store so that two resets fit in the time limit.
$(MODEL_BUILD)/messages_reset.m: messages.m | $(MODEL_BUILD)
	sed -e 's/^  RESETS: 0;/  RESETS: 2;/' -e 's/^  STORES: 2; /  STORES: 1; /' $< > $@
	grep -q '^  RESETS: 2;' $@
	grep -q '^  STORES: 1; ' $@

# P and Q share one directory way, so each fill of one takes the other as directory victim.
$(MODEL_BUILD)/messages_victim.m: messages.m | $(MODEL_BUILD)
	sed -e 's/^  SHARED_DIR_SET: 0;/  SHARED_DIR_SET: 1;/' $< > $@
	grep -q '^  SHARED_DIR_SET: 1;' $@

# Two port 1 loads of one name, an own read and a store are outstanding together, so port 1
# has two ids and the miss queue three entries. Port 0 keeps one id, no request names B and
# no configuration packet is sent, which keeps the run small.
$(MODEL_BUILD)/messages_shared.m: messages.m | $(MODEL_BUILD)
	sed -e 's/^  MQ_DEPTH: 2;/  MQ_DEPTH: 3;/' -e 's/^  PORT0_IDS: 2;/  PORT0_IDS: 1;/' \
	    -e 's/^  PORT1_IDS: 1;/  PORT1_IDS: 2;/' -e 's/^  PACKETS: 1; /  PACKETS: 0; /' \
	    -e 's/^  LINE_Q: 1; /  LINE_Q: 0; /' $< > $@
	grep -q '^  MQ_DEPTH: 3;' $@
	grep -q '^  PORT0_IDS: 1;' $@
	grep -q '^  PORT1_IDS: 2;' $@
	grep -q '^  PACKETS: 0; ' $@
	grep -q '^  LINE_Q: 0; ' $@

$(MODEL_BUILD)/pipeline.m: pipeline.m | $(MODEL_BUILD)
	cp $< $@

# One directory set of one way, so each fill of one line takes the other as directory victim.
$(MODEL_BUILD)/pipeline_victim.m: pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  DIR_WAYS: 2;/  DIR_WAYS: 1;/' -e 's/^  DIR_SPLIT: 1; /  DIR_SPLIT: 0; /' $< > $@
	grep -q '^  DIR_WAYS: 1;' $@
	grep -q '^  DIR_SPLIT: 0; ' $@

# The flush runs with two accesses, one a store at most, to fit in the time limit.
$(MODEL_BUILD)/pipeline_flush.m: pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  FLUSHES: 0; /  FLUSHES: 1; /' -e 's/^  STORES: 2;/  STORES: 1;/' \
	    -e 's/^  REQUESTS: 3; /  REQUESTS: 2; /' $< > $@
	grep -q '^  FLUSHES: 1; ' $@
	grep -q '^  STORES: 1;' $@
	grep -q '^  REQUESTS: 2; ' $@

# Five accesses, two of them stores. The loads use port 1 and half 0 only and no access
# names B, which keeps the run small.
$(MODEL_BUILD)/pipeline_shared.m: pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  REQUESTS: 3; /  REQUESTS: 5; /' -e 's/^  LOAD_PORTS: 2; /  LOAD_PORTS: 1; /' \
	    -e 's/^  LOAD_HALVES: 2; /  LOAD_HALVES: 1; /' -e 's/^  LINE_Q: 1; /  LINE_Q: 0; /' $< > $@
	grep -q '^  REQUESTS: 5; ' $@
	grep -q '^  LOAD_PORTS: 1; ' $@
	grep -q '^  LOAD_HALVES: 1; ' $@
	grep -q '^  LINE_Q: 0; ' $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | rumur
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

run-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "model $* ran past $(LIMIT) s"; exit 1; fi; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	echo "model $* took $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then \
	  grep -E -A1 'error trace for|^\s*(Assertion failed|invariant|liveness|deadlock)' $(MODEL_BUILD)/$*.log | head -4; \
	  echo "model $* failed, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# RULES AS WRITTEN
# Each run must end in the counterexample that the switch removes.
written: $(foreach pair,$(WRITTEN),written-$(subst :,-,$(pair)))

define written_rule
$(MODEL_BUILD)/written_$(1)_$(2).m: $(MODEL_BUILD)/$(1).m
	sed -e 's/^  $(2): 1;/  $(2): 0;/' $$< > $$@
	grep -q '^  $(2): 0;' $$@

written-$(1)-$(2): $(MODEL_BUILD)/written_$(1)_$(2).verifier
	@timeout $(LIMIT) $$< > $(MODEL_BUILD)/written_$(1)_$(2).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ]; then \
	  echo "$(1) $(2) = 0 gave no counterexample"; exit 1; fi; \
	echo "$(1) $(2) = 0: $$$$(grep -E -A2 'error trace for' $(MODEL_BUILD)/written_$(1)_$(2).log | tail -1 | sed 's/^[[:space:]]*//')"
endef

$(foreach pair,$(WRITTEN),$(eval $(call written_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

clean:
	rm -rf $(MODEL_BUILD)
