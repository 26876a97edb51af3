# Model checking of the dependency tracker release protocol

THREADS ?= 2
LIMIT ?= 300
BUILD ?= $(abspath ../build/formal)
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS = -std=c11 -O2 -mcx16

MODELS = tracker_msgs tracker_pipe

# Broken variants: the model and the edit that breaks it
BROKEN = msgs_dense pipe_dense pipe_flight pipe_nostuck
msgs_dense_MODEL = tracker_msgs
msgs_dense_EDIT = s/COMPLETE_AT_DENSE : false/COMPLETE_AT_DENSE : true/
pipe_dense_MODEL = tracker_pipe
pipe_dense_EDIT = s/COMPLETE_AT_DENSE : false/COMPLETE_AT_DENSE : true/
pipe_flight_MODEL = tracker_pipe
pipe_flight_EDIT = s/IN_FLIGHT_TO_WRITE : false/IN_FLIGHT_TO_WRITE : true/
pipe_nostuck_MODEL = tracker_pipe
pipe_nostuck_EDIT = s/STUCK_CHECK : true/STUCK_CHECK : false/;s/MAX_L1 : 3/MAX_L1 : 1/;s/MAX_L2 : 2/MAX_L2 : 1/;/cover "/d

.PHONY: model model-bad clean $(MODELS:%=run-%) $(BROKEN:%=run-%)

model: $(MODELS:%=run-%)

model-bad: $(BROKEN:%=run-%)

$(BUILD):
	mkdir -p $@

# Models as written
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run-%): run-%: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	@if grep -n 'not hit' $(BUILD)/$*.log; then echo "$*: FAIL, cover not reached"; exit 1; fi
	@grep -E 'cover |states, ' $(BUILD)/$*.log
	@echo "$*: PASS"

# Broken variants must end with a counterexample
.SECONDARY:
.SECONDEXPANSION:
$(BUILD)/bad_%.m: $$($$*_MODEL).m Makefile | $(BUILD)
	sed -e '$($*_EDIT)' $< > $@
	@if cmp -s $< $@; then echo "$*: edit changed nothing"; exit 1; fi

$(BUILD)/bad_%.c: $(BUILD)/bad_%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BROKEN:%=run-%): run-%: $(BUILD)/bad_%.bin
	@if timeout $(LIMIT) $< > $(BUILD)/bad_$*.log 2>&1; then echo "$*: FAIL, no counterexample"; exit 1; fi
	@if ! grep -qE 'error trace for|violated' $(BUILD)/bad_$*.log; then tail -n 20 $(BUILD)/bad_$*.log; echo "$*: FAIL, ended without a counterexample"; exit 1; fi
	@grep -E -A2 'error trace for|violated' $(BUILD)/bad_$*.log | grep -v '^$$' | head -n 3
	@echo "$*: counterexample found as expected"

clean:
	rm -rf $(BUILD)
