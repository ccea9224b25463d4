# Testbench runs in the four-state simulator

SIM_TESTS ?= workload same_line interleave locks directed full core_reset ahb_reset registers ring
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
