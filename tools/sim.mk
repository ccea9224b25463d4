# Testbench runs in the four-state simulator

SIM_TESTS ?= workload same_line interleave locks directed full core_reset ahb_reset registers ring scan
SIM_SEED ?= 1
SIM_DIR ?= build/sim

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  poppy sim -f tb/amo_slice_tb.f --top amo_slice_tb --seed $(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=1.25 > $(SIM_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH' $(SIM_DIR)/$$test.log | tail -n 1); \
	  echo "sim: $$test $${verdict:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "sim: $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check of the control outputs
# Every order of the two releases must pass, and every case in tests/cases must fail.
XCHECK_ORDERS ?= together core_first hclk_first
XCHECK_CASES  := $(wildcard tests/cases/xcheck_*.f)
XCHECK_FILES  ?= tests/reset_xcheck_tb.f
XCHECK_SIM     = poppy sim -f $(XCHECK_FILES) --top reset_xcheck_tb --seed $(SIM_SEED)

.PHONY: reset-xcheck reset-xcheck-cases
reset-xcheck:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for order in $(XCHECK_ORDERS); do \
	  log=$(SIM_DIR)/xcheck_$$order.log; \
	  if $(XCHECK_SIM) +order=$$order > $$log 2>&1; then \
	    echo "xcheck: $$order $$(grep -m 1 'edges watched' $$log | sed 's/^xcheck: //')"; \
	  else \
	    echo "xcheck: $$order FAIL, see $$log"; grep -m 5 '^xcheck: .* is ' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "xcheck: $$failed of $(words $(XCHECK_ORDERS)) release orders failed"; \
	test $$failed -eq 0

reset-xcheck-cases:
	@mkdir -p $(SIM_DIR)
	@missed=0; \
	for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .f); \
	  log=$(SIM_DIR)/$$name.log; \
	  if $(XCHECK_SIM) -f $$case > $$log 2>&1; then \
	    echo "xcheck: $$name passed but must fail"; missed=$$((missed + 1)); \
	  else \
	    echo "xcheck: $$name fails as it must: $$(grep -m 1 -E 'unknown control|never rose' $$log | sed 's/.*xcheck: //')"; \
	  fi; \
	done; \
	test $$missed -eq 0
