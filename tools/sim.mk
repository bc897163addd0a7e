# Testbench runs in the four-state simulator (poppy)

SIM4_DIR := build/bench/sim4
SIM4_THREADS := 4
SIM4_SEED ?= 1
SIM4_TESTS ?= $(BENCH_TESTS)
SIM4_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: bench-sim4

$(SIM4_DIR)/files.f: tb/rfi_slice_tb.sv design.json $(SIM4_SOURCES)
	@mkdir -p $(SIM4_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "+timescale+1ns/1ps"; \
	   for file in tb/rfi_slice_tb.sv $(SIM4_SOURCES) $(BENCH_SRAM_MODELS); do echo $$file; done; \
	   echo "$(BENCH_CELL_MODELS)"; \
	 } > $@

# Same runs as the bench target, in four states
bench-sim4: $(SIM4_DIR)/files.f
	@failed=0; \
	for test in $(SIM4_TESTS); do \
	  poppy sim -f $(SIM4_DIR)/files.f --top rfi_slice_tb --seed $(SIM4_SEED) --threads $(SIM4_THREADS) \
	    --build-threads $(SIM4_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(SIM4_DIR)/$$test.log 2>&1; \
	  status=$$?; last=$$(grep -v -e '^FIGURE ' $(SIM4_DIR)/$$test.log | tail -n 1); \
	  printf 'bench-sim4: %-14s exit %d  %s\n' $$test $$status "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { failed=$$((failed + 1)); grep -m 5 MISMATCH $(SIM4_DIR)/$$test.log; }; \
	done; \
	printf 'bench-sim4: %d runs, %d failed\n' $(words $(SIM4_TESTS)) $$failed; \
	[ $$failed -eq 0 ]
