# Model checks of the dictionary speculation protocol, the ordering pipeline and the link merge

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 1200
BROKEN_TIME_LIMIT ?= 600

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16 -pthread

MODELS := speculation pipeline merge

# The speculation model stops in an idle state once every message has
# retired, so only a state with no rule enabled counts as a deadlock there.
# The other two start over once they are quiet, so a cycle that changes
# nothing is a deadlock.
DEADLOCK_speculation := stuck
DEADLOCK_pipeline := stuttering
DEADLOCK_merge := stuttering

# Deliberately wrong builds: each sets BROKEN in a copy of the model and
# must end in the error given. The pipeline's copies run without the key
# swaps of messages 1 and 2, which keeps each under a minute or two.
EXPECT_pipeline-broken-1 := a drain waits behind a read
EXPECT_pipeline-broken-2 := invariant "one uncommitted entry per tag and key" failed
EXPECT_pipeline-broken-3 := a retired message read a value that the sequential run does not give
EXPECT_pipeline-broken-4 := a retired message read a value that the sequential run does not give
EXPECT_pipeline-broken-5 := invariant "final dictionary" failed
EXPECT_pipeline-broken-6 := two drains into one bank
EXPECT_pipeline-broken-7 := two engines offer drains
EXPECT_pipeline-broken-8 := write into a full pending buffer
EXPECT_pipeline-broken-9 := deadlock
EXPECT_pipeline-broken-10 := invariant "pending buffer accounting" failed
EXPECT_pipeline-broken-11 := flush of the oldest message
EXPECT_pipeline-broken-12 := liveness property "all retire" violated
EXPECT_pipeline-broken-13 := invariant "ownership" failed
EXPECT_pipeline-broken-14 := invariant "one committed entry of a key waits" failed
EXPECT_pipeline-broken-15 := a message retires out of order
EXPECT_pipeline-broken-16 := a drain out of program order, or twice
EXPECT_pipeline-broken-17 := forward select picks two entries
EXPECT_pipeline-broken-18 := dispatch to a tag in flight
EXPECT_pipeline-broken-19 := operand for a message that its engine does not hold
EXPECT_pipeline-broken-22 := flush of a committed message
EXPECT_merge-broken-1 := a record sent ahead of an older ready one
EXPECT_merge-broken-2 := a record sent ahead of an older ready one
EXPECT_merge-broken-3 := two feeds chosen
EXPECT_merge-broken-4 := records of a feed out of order
EXPECT_merge-broken-5 := a record sent with the stamp of another packet

# Build 12 breaks the same rule as build 9 but has no deadlock check, so
# that the liveness property has to find the stuck state.
DEADLOCK_pipeline-broken-12 := off

BROKEN_BUILDS := $(patsubst EXPECT_%,%,$(filter EXPECT_%,$(.VARIABLES)))

.PHONY: all broken clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

broken: $(BROKEN_BUILDS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/pipeline-broken-%.m: pipeline.m | $(BUILD)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $*;/' -e 's/^  SWAPS: 2;/  SWAPS: 1;/' $< > $@
	grep -q '^  BROKEN: $*;' $@

$(BUILD)/merge-broken-%.m: merge.m | $(BUILD)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $*;/' $< > $@
	grep -q '^  BROKEN: $*;' $@

$(BUILD)/pipeline-broken-%.c: $(BUILD)/pipeline-broken-%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(or $(DEADLOCK_pipeline-broken-$*),$(DEADLOCK_pipeline)) --output $@ $<

$(BUILD)/merge-broken-%.c: $(BUILD)/merge-broken-%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_merge) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the verifier exits cleanly within the time limit
# and prints its own no-error line. An unreached cover is an error too.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -e "cover " -e "Status" -A 2 $(BUILD)/$*.log | grep -v -e "^--" -e "^\s*$$"; \
	tail -n 2 $(BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "$*: failed with status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }
	touch $@

# A wrong build passes only when its verifier stops by itself with an error
# and the log names the expected one. A time-out is a failure.
$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	timeout $(BROKEN_TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "$*: expected an error, got status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log && { echo "$*: no error found"; exit 1; }; \
	grep -F -q '$(EXPECT_$*)' $(BUILD)/$*.log || \
	  { echo "$*: error is not '$(EXPECT_$*)'"; grep -A 2 "error trace for" $(BUILD)/$*.log; exit 1; }; \
	echo "$*: failed as expected ($(EXPECT_$*))"
	touch $@

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.verifier $(BUILD)/*.log $(BUILD)/*.pass \
	      $(BUILD)/*.fail $(BUILD)/*-broken-*.m
