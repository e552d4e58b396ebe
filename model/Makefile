# Model checks of the dictionary speculation protocol and the ordering pipeline

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16 -pthread

MODELS := speculation pipeline

# The speculation model stops in an idle state once every message has
# retired, so only a state with no rule enabled counts as a deadlock there.
# The pipeline model starts over once it is quiet, so a cycle that changes
# nothing is a deadlock.
DEADLOCK_speculation := stuck
DEADLOCK_pipeline := stuttering

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A run passes only when the verifier exits cleanly within the time limit
# and prints its own no-error line.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e "states explored" -e "further liveness" $(BUILD)/$*.log | tail -n 8; \
	if [ $$status -ne 0 ]; then echo "$*: failed with status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no result in the log"; exit 1; }
	touch $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
