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

# State tracker pipeline in each grade's form, and with one rule of the plan
# replaced by each fault below. A run's settings are the constants that its
# copy of the model changes.
PIPE_OUT := $(BUILD)/state_pipeline
PIPE_CONFIGS := two_lanes late_launch early_launch
PIPE_SETTINGS_two_lanes := DELTA_DEPTH=1 EARLY_LAUNCH=false SHARED_READ=false
PIPE_SETTINGS_late_launch := DELTA_DEPTH=2 EARLY_LAUNCH=false SHARED_READ=false
PIPE_SETTINGS_early_launch := DELTA_DEPTH=2 EARLY_LAUNCH=true SHARED_READ=true

# cases that a passing run must reach, or it proves little
PIPE_COVER_long := next chunk waits for a busy engine while a later merge is offered
PIPE_COVER_held := early launch while an earlier walk holds its merge back
PIPE_COVER_below := fenced walk still below the fence when the fence is written
PIPE_COVER_ahead := fenced walk offered a row above a newly flagged fence row
PIPE_COVER_shared := one read serves two engines
PIPE_COVERS_two_lanes := long
PIPE_COVERS_late_launch := long
PIPE_COVERS_early_launch := long held below ahead shared

# Each fault runs on the early launch, once with free neighbours and once
# with masks that come late (bench_), whose trace is the bench case.
PIPE_FAULTS := OLD_MERGE_RULE IGNORE_WAITING_WALKS HANDOFF_AFTER_WALKS FENCE_ONE_CYCLE_EARLY \
  RESEARCH_EVERY_FENCED_WALK NO_POSITION_CAP COUNT_WITHOUT_MERGE_FLAG
PIPE_BENCH_FAULTS := FENCE_ONE_CYCLE_EARLY RESEARCH_EVERY_FENCED_WALK NO_POSITION_CAP COUNT_WITHOUT_MERGE_FLAG
$(foreach fault,$(PIPE_FAULTS),$(eval PIPE_SETTINGS_with_$(fault) := $(fault)=true))
$(foreach fault,$(PIPE_BENCH_FAULTS),$(eval PIPE_SETTINGS_bench_$(fault) := $(fault)=true LATE_MASK=true))

PIPE_DATA_ERROR := die draws a chunk with state other than stream order gives
PIPE_COUNT_HIGH := header announces more deltas than the walk sends
PIPE_COUNT_LOW := walk sends more deltas than announced at launch
PIPE_EXPECT_OLD_MERGE_RULE := $(PIPE_DATA_ERROR)
PIPE_EXPECT_IGNORE_WAITING_WALKS := $(PIPE_DATA_ERROR)
PIPE_EXPECT_HANDOFF_AFTER_WALKS := deadlock
PIPE_EXPECT_FENCE_ONE_CYCLE_EARLY := $(PIPE_COUNT_HIGH)
PIPE_EXPECT_RESEARCH_EVERY_FENCED_WALK := $(PIPE_COUNT_HIGH)
PIPE_EXPECT_NO_POSITION_CAP := $(PIPE_DATA_ERROR)
PIPE_EXPECT_COUNT_WITHOUT_MERGE_FLAG := $(PIPE_COUNT_LOW)

state_pipeline: $(PIPE_CONFIGS:%=$(PIPE_OUT)/%.pass) $(PIPE_FAULTS:%=$(PIPE_OUT)/with_%.pass) \
  $(PIPE_BENCH_FAULTS:%=$(PIPE_OUT)/bench_%.pass)

$(PIPE_OUT)/%.m: state_pipeline.m
	mkdir -p $(PIPE_OUT)
	cp $< $@.tmp
	for setting in $(PIPE_SETTINGS_$*); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || exit 1; \
	done
	mv $@.tmp $@

$(PIPE_OUT)/%.pass: $(PIPE_OUT)/%.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/$*.log 2>&1
	grep -q 'No error found' $(PIPE_OUT)/$*.log
	$(foreach cover,$(PIPE_COVERS_$*),grep -q 'cover "$(PIPE_COVER_$(cover))" hit [1-9]' $(PIPE_OUT)/$*.log \
	  || { echo 'state_pipeline $*: cover "$(PIPE_COVER_$(cover))" not reached'; exit 1; }; )
	@echo "state_pipeline $*: no error, $$(grep 'states, ' $(PIPE_OUT)/$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

# With a fault the verifier must stop on its error (exit 1).
$(PIPE_OUT)/with_%.pass: $(PIPE_OUT)/with_%.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/with_$*.log 2>&1; test $$? -eq 1
	grep -A2 'error trace for the error' $(PIPE_OUT)/with_$*.log | grep -q '$(PIPE_EXPECT_$*)'
	@echo "state_pipeline with $*: $(PIPE_EXPECT_$*), $$(grep 'states, ' $(PIPE_OUT)/with_$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

$(PIPE_OUT)/bench_%.pass: $(PIPE_OUT)/bench_%.bin
	timeout $(LIMIT) $< > $(PIPE_OUT)/bench_$*.log 2>&1; test $$? -eq 1
	grep -A2 'error trace for the error' $(PIPE_OUT)/bench_$*.log | grep -q '$(PIPE_EXPECT_$*)'
	@echo "state_pipeline with $* and late masks: $(PIPE_EXPECT_$*), $$(grep 'states, ' $(PIPE_OUT)/bench_$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@
