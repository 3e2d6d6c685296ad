# Murphi models, checked with rumur outside CI
BUILD ?= ../../build/model/murphi
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

MODELS := link_messages state_pipeline

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

# generated verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# link messages, once with every reset rule and once without each of them
LINK_RULES := FLUSH_ALL_QUEUED EXCUSE_FLUSHED FULL_STATE_AFTER_DROP DROP_OLD_TOKENS DISCARD_ON_ANY_FALL
LINK_OUT := $(BUILD)/link_messages

link_messages: $(LINK_OUT)/all_rules.pass $(LINK_RULES:%=$(LINK_OUT)/without_%.pass) $(LINK_OUT)/without_DROP_OLD_TOKENS_link_reset_only.pass

$(LINK_OUT)/all_rules.m: link_messages.m
	mkdir -p $(LINK_OUT)
	cp $< $@

$(LINK_OUT)/without_%.m: link_messages.m
	mkdir -p $(LINK_OUT)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# the stale token again, with no core reset to reach it sooner
$(LINK_OUT)/without_DROP_OLD_TOKENS_link_reset_only.m: link_messages.m
	mkdir -p $(LINK_OUT)
	sed -e 's/^  DROP_OLD_TOKENS: true;/  DROP_OLD_TOKENS: false;/' -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/' $< > $@
	grep -q '^  CORE_RESETS: 0;' $@

$(LINK_OUT)/all_rules.pass: $(LINK_OUT)/all_rules.bin
	timeout $(LIMIT) $< > $(LINK_OUT)/all_rules.log 2>&1
	grep -q 'No error found' $(LINK_OUT)/all_rules.log
	@echo "link_messages: no error, $$(grep 'states, ' $(LINK_OUT)/all_rules.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

# With a rule switched off the verifier must stop on an error (exit 1).
$(LINK_OUT)/without_%.pass: $(LINK_OUT)/without_%.bin
	timeout $(LIMIT) $< > $(LINK_OUT)/without_$*.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(LINK_OUT)/without_$*.log
	@echo "link_messages without $*: $$(grep -A2 'error trace for the error' $(LINK_OUT)/without_$*.log | tail -1 | sed 's/.*: //' | tr -d '\t')"
	touch $@

# state tracker pipeline at each delta buffer depth, and with one rule of the
# plan replaced by each fault below
PIPE_OUT := $(BUILD)/state_pipeline
PIPE_DEPTHS := 1 2
PIPE_FAULTS := OLD_MERGE_RULE IGNORE_WAITING_WALKS HANDOFF_AFTER_WALKS
PIPE_DATA_ERROR := die draws a chunk with state other than stream order gives
PIPE_EXPECT_OLD_MERGE_RULE := $(PIPE_DATA_ERROR)
PIPE_EXPECT_IGNORE_WAITING_WALKS := $(PIPE_DATA_ERROR)
PIPE_EXPECT_HANDOFF_AFTER_WALKS := deadlock

state_pipeline: $(PIPE_DEPTHS:%=$(PIPE_OUT)/depth_%.pass) $(PIPE_FAULTS:%=$(PIPE_OUT)/with_%.pass)

$(PIPE_OUT)/depth_%.m: state_pipeline.m
	mkdir -p $(PIPE_OUT)
	sed 's/^  DELTA_DEPTH: [0-9]*;/  DELTA_DEPTH: $*;/' $< > $@
	grep -q '^  DELTA_DEPTH: $*;' $@

$(PIPE_OUT)/with_%.m: state_pipeline.m
	mkdir -p $(PIPE_OUT)
	sed 's/^  $*: false;/  $*: true;/' $< > $@
	grep -q '^  $*: true;' $@

# The long walk case must be reached, or the run proves little.
$(PIPE_OUT)/depth_%.pass: $(PIPE_OUT)/depth_%.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/depth_$*.log 2>&1
	grep -q 'No error found' $(PIPE_OUT)/depth_$*.log
	grep -q 'cover "next chunk waits for a busy engine while a later merge is offered" hit [1-9]' $(PIPE_OUT)/depth_$*.log
	@echo "state_pipeline DELTA_DEPTH $*: no error, $$(grep 'states, ' $(PIPE_OUT)/depth_$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

# With a fault the verifier must stop on its error (exit 1).
$(PIPE_OUT)/with_%.pass: $(PIPE_OUT)/with_%.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/with_$*.log 2>&1; test $$? -eq 1
	grep -A2 'error trace for the error' $(PIPE_OUT)/with_$*.log | grep -q '$(PIPE_EXPECT_$*)'
	@echo "state_pipeline with $*: $(PIPE_EXPECT_$*), $$(grep 'states, ' $(PIPE_OUT)/with_$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@
