# Protocol models of the reorder buffer, checked with rumur outside CI

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := rob_messages read_pipeline

.NOTPARALLEL:

all: $(MODELS)

# Writes $(BUILD)/$(2).m from model $(1) with the constants $(3) (NAME=VALUE)
# replaced, and fails when one of them is not found.
define instantiate
	mkdir -p $(BUILD)
	sed -e '' $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))): .*;/  $(subst =,: ,$(setting));/') \
	  $(1).m > $(BUILD)/$(2).m
	@for setting in $(3); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $(BUILD)/$(2).m \
	    || { echo "$(2): constant $${setting%%=*} not found in $(1).m"; exit 1; }; \
	done
endef

define compile
	$(RUMUR) --threads $(THREADS) $(3) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
endef

# design runs: the checker must finish within LIMIT seconds without an error
$(MODELS):
	$(call instantiate,$@,$@,)
	$(call compile,$@,$@,)
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired in' $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A3 'error trace for\|violated' $(BUILD)/$@.log | head -20; \
	  echo "$@: FAIL (exit $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "$@: pass"

# Broken variants, each of which must fail on its own check. The aborted
# close is run with two tags and rumur's deadlock search off, so that the
# liveness property is what catches it and the run stays short.
ROB_VARIANTS := 1 2 3 4 5 6
PIPELINE_VARIANTS := 1 2 3 4
BROKEN_RUNS := $(ROB_VARIANTS:%=rob_messages.broken%) $(PIPELINE_VARIANTS:%=read_pipeline.broken%)

expect.rob_messages.broken1 := invariant "a tag has one owner" failed
expect.rob_messages.broken2 := notice for a tag that awaits none
expect.rob_messages.broken3 := invariant "a free tag has nothing in flight" failed
expect.rob_messages.broken4 := notice FIFO replays an old entry
expect.rob_messages.broken5 := liveness property "work can always drain" violated
expect.rob_messages.broken6 := request FIFO replays an old entry
expect.read_pipeline.broken1 := invariant "credits are conserved" failed
expect.read_pipeline.broken2 := word sent with another block
expect.read_pipeline.broken3 := invariant "some progress while work remains" failed
expect.read_pipeline.broken4 := input FIFO overflow

settings.rob_messages.broken5 := TAGS=2 SEQS=2 NOTICE_DEPTH=2 SHARED_CAP=1
options.rob_messages.broken5 := --deadlock-detection off

broken: $(BROKEN_RUNS)

$(BROKEN_RUNS):
	$(call instantiate,$(basename $@),$@,BROKEN=$(patsubst .broken%,%,$(suffix $@)) $(settings.$@))
	$(call compile,$(basename $@),$@,$(options.$@))
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error(s) found' $(BUILD)/$@.log; then \
	  echo "$@: FAIL, the checker did not find the error (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q -F '$(expect.$@)' $(BUILD)/$@.log; then \
	  grep -A3 'error trace for\|violated' $(BUILD)/$@.log | head -10; \
	  echo "$@: FAIL, the checker failed on another error"; exit 1; \
	fi; \
	echo '$@: fails as expected: $(expect.$@)'

clean:
	rm -rf $(BUILD)

.PHONY: all broken clean $(MODELS) $(BROKEN_RUNS)
