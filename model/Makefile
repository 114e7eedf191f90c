# Murphi models of the credit, parking and ordering rules and of the fairness loop

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD_DIR ?= ../build/model

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off --set-capacity 268435456
CFLAGS := -O2 -mcx16

MODELS := txs_messages txs_pipeline

# Each fault breaks one rule of its model, and the run must stop with this message.
EXPECT_txs_messages.1 := command sent out of its queue's order
EXPECT_txs_messages.2 := connection returned more queues than it holds
EXPECT_txs_messages.3 := eligible only with an empty parked list
EXPECT_txs_messages.4 := credit balance below zero
EXPECT_txs_messages.5 := deadlock
EXPECT_txs_messages.6 := balance - R covers the threshold
EXPECT_txs_messages.7 := deadlock
EXPECT_txs_messages.8 := R covers the fetch credit held or spent
EXPECT_txs_messages.9 := a fetched command's connection is eligible
EXPECT_txs_messages.10 := commands of reading peers are all sent
EXPECT_txs_messages.11 := every fetched command leaves
EXPECT_txs_pipeline.1 := credit balance below zero
EXPECT_txs_pipeline.2 := returning queue's tag below V
EXPECT_txs_pipeline.3 := backlogged queue is never lost
EXPECT_txs_pipeline.4 := every command is eventually granted
EXPECT_txs_pipeline.5 := table entry holds its own queue's commands
EXPECT_txs_pipeline.6 := eligible only with an empty parked list
EXPECT_txs_pipeline.7 := no grant in the turn after a queue that still has work

FAULT_RUNS := $(patsubst EXPECT_%,%,$(filter EXPECT_%,$(.VARIABLES)))

# These faults hang the model, and they run without the deadlock search so that the
# liveness pass, which comes after it, reports them.
FLAGS_txs_messages.10 := --deadlock-detection off
FLAGS_txs_messages.11 := --deadlock-detection off

.PHONY: all check faults clean
.NOTPARALLEL:

all: check faults

check: $(MODELS:%=check-%)

faults: $(sort $(FAULT_RUNS:%=fault-%))

$(BUILD_DIR):
	mkdir -p $@

# $(call verify,source,name) translates, compiles and runs one model, and keeps its exit status
define verify
	$(RUMUR) $(RUMUR_FLAGS) $(FLAGS_$(2)) --output $(BUILD_DIR)/$(2).c $(1)
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(2) $(BUILD_DIR)/$(2).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$(2) > $(BUILD_DIR)/$(2).log 2>&1; echo $$? > $(BUILD_DIR)/$(2).status
endef

check-%: %.m | $(BUILD_DIR)
	$(call verify,$<,$*)
	@grep -e 'states, .* rules fired' -e 'cover "' $(BUILD_DIR)/$*.log | sed 's/^\s*/$*: /'
	@if [ "$$(cat $(BUILD_DIR)/$*.status)" != 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	  echo "$*: FAILED with status $$(cat $(BUILD_DIR)/$*.status), see $(BUILD_DIR)/$*.log"; exit 1; fi
	@echo "$*: no error found"

fault-%: | $(BUILD_DIR)
	sed 's/^  FAULT : 0;/  FAULT : $(subst .,,$(suffix $*));/' $(basename $*).m > $(BUILD_DIR)/$*.m
	grep -q '^  FAULT : $(subst .,,$(suffix $*));' $(BUILD_DIR)/$*.m
	$(call verify,$(BUILD_DIR)/$*.m,$*)
	@if [ "$$(cat $(BUILD_DIR)/$*.status)" != 1 ] || ! grep -q -F -e "$(EXPECT_$*)" $(BUILD_DIR)/$*.log; then \
	  echo "fault $*: did not stop with \"$(EXPECT_$*)\", see $(BUILD_DIR)/$*.log"; exit 1; fi
	@echo "fault $*: stopped with \"$(EXPECT_$*)\" as it must"

clean:
	rm -rf $(BUILD_DIR)
