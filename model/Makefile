# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
LIMIT := 300

# A state in which every client waits on a parked attempt is a legal end,
# so deadlock detection is off and the quiescence invariants check instead.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off

MODELS := queues queues_two_lines pipeline pipeline_one_bank

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# derive the two-line configuration of the queue model
$(BUILD)/queues_two_lines.m: queues.m | $(BUILD)
	sed -e 's/^  LINES: 1;/  LINES: 2;/' \
	    -e 's/^  WORDS: 2;/  WORDS: 1;/' \
	    -e 's/^  WAITERS: 3;/  WAITERS: 2;/' $< > $@

# derive the one-bank configuration of the pipeline model
$(BUILD)/pipeline_one_bank.m: pipeline.m | $(BUILD)
	sed -e 's/^  BANKS: 2;/  BANKS: 1;/' \
	    -e 's/^  ENTRIES: 1;/  ENTRIES: 2;/' $< > $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# generate and compile the checkers
$(BUILD)/%.c: $(BUILD)/%.m
	@echo "model $*: generating C"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@echo "model $*: compiling"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# run one checker and print its verdict
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "model $*: checking, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< 2>&1 | tee $(BUILD)/$*.log | \
	  grep --line-buffered -E 'thread 0: [0-9]*00000 states' | sed -u 's/^\s*/model $*: /'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^\s+cover|states, .* rules fired|failed|Assertion|read of undefined' $(BUILD)/$*.log \
	  | sed 's/^\s*/model $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model $*: FAIL after $$seconds s, trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s"; \
	touch $@

clean:
	rm -rf $(BUILD)
