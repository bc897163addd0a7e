# Testbench runs in the four-state simulator (poppy)

# The design is the bench's (BLOCK), with its files, defines and SRAM
# model. This file is read before tb/bench.mk, so the bench's names are
# used in recipes only.
SIM4_DIR = $(BENCH_DIR)/sim4
SIM4_THREADS := 4
SIM4_SEED ?= 1
SIM4_TESTS ?= $(BENCH_RUNS)

.PHONY: bench-sim4

# Same runs as the bench target, in four states. A listed miss of the
# design must fail here too, and is reported as such.
bench-sim4:
	@mkdir -p $(SIM4_DIR)
	@{ echo "+define+FUNCTIONAL"; for define in $(BENCH_DEFINES:-D%=%); do echo "+define+$$define"; done; \
	   echo "+timescale+1ns/1ps"; \
	   for file in tb/rfi_slice_tb.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS); do echo $$file; done; \
	   echo "$(BENCH_CELL_MODELS)"; \
	 } > $(SIM4_DIR)/files.f
	@failed=0; missed=0; \
	for test in $(SIM4_TESTS); do \
	  poppy sim -f $(SIM4_DIR)/files.f --top rfi_slice_tb --seed $(SIM4_SEED) --threads $(SIM4_THREADS) \
	    --build-threads $(SIM4_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(SIM4_DIR)/$$test.log 2>&1; \
	  status=$$?; last=$$(grep -v -e '^FIGURE ' $(SIM4_DIR)/$$test.log | tail -n 1); \
	  printf 'bench-sim4: %-14s exit %d  %s\n' $$test $$status "$$last"; \
	  passed=0; [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && passed=1; \
	  case " $(BENCH_MISSES) " in \
	    *" $$test "*) \
	      if [ $$passed -eq 1 ]; then echo "bench-sim4: FAIL $$test is a listed miss of $(BLOCK) but passed"; failed=$$((failed + 1)); \
	      else echo "bench-sim4: LISTED MISS $$test on $(BLOCK)"; missed=$$((missed + 1)); fi ;; \
	    *) [ $$passed -eq 1 ] || { failed=$$((failed + 1)); grep -m 5 MISMATCH $(SIM4_DIR)/$$test.log; } ;; \
	  esac; \
	done; \
	printf 'bench-sim4: %d runs, %d failed, %d listed misses\n' $(words $(SIM4_TESTS)) $$failed $$missed; \
	[ $$failed -eq 0 ]
