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

# state tracker pipeline, with the merge rule of the plan and with OLD_MERGE_RULE
PIPE_OUT := $(BUILD)/state_pipeline

state_pipeline: $(PIPE_OUT)/merge_rule.pass $(PIPE_OUT)/old_merge_rule.pass

$(PIPE_OUT)/merge_rule.m: state_pipeline.m
	mkdir -p $(PIPE_OUT)
	cp $< $@

$(PIPE_OUT)/old_merge_rule.m: state_pipeline.m
	mkdir -p $(PIPE_OUT)
	sed 's/^  OLD_MERGE_RULE: false;/  OLD_MERGE_RULE: true;/' $< > $@
	grep -q '^  OLD_MERGE_RULE: true;' $@

$(PIPE_OUT)/merge_rule.pass: $(PIPE_OUT)/merge_rule.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/merge_rule.log 2>&1
	grep -q 'No error found' $(PIPE_OUT)/merge_rule.log
	@echo "state_pipeline: no error, $$(grep 'states, ' $(PIPE_OUT)/merge_rule.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

# Without the rule the verifier must stop on a die drawing a later chunk's state.
$(PIPE_OUT)/old_merge_rule.pass: $(PIPE_OUT)/old_merge_rule.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/old_merge_rule.log 2>&1; test $$? -eq 1
	grep -q 'die draws a chunk with state other than stream order gives' $(PIPE_OUT)/old_merge_rule.log
	@echo "state_pipeline with OLD_MERGE_RULE: $$(grep 'states, ' $(PIPE_OUT)/old_merge_rule.log | tail -1 | tr -s ' \t' ' ')"
	touch $@
