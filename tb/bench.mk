# Testbench runs in Verilator

# Pick the design: rfi_slice, or rfi_slice_sram512 on four 512x64 SRAMs
BLOCK ?= rfi_slice
BENCH_DESIGN := $(if $(filter rfi_slice,$(BLOCK)),design.json,designs/$(BLOCK).json)
ifeq ($(wildcard $(BENCH_DESIGN)),)
$(error BLOCK $(BLOCK) has no design file $(BENCH_DESIGN))
endif

# Keep each design's builds apart, since the defines change every object
BENCH_DIR := $(BUILD)/bench$(if $(filter rfi_slice,$(BLOCK)),,_$(BLOCK:rfi_slice_%=%))
BENCH_THREADS := 4
BENCH_PERIOD_NS := 7.272
BENCH_TESTS := workload arrivals contract core_reset fabric_reset banks ceiling negalpha registers init forgetting floor \
               freeze_all freeze_k

# Runs of each design beyond the shared cases, and the listed misses: runs
# that fail on that design for a known reason and are reported as such.
BENCH_OWN_TESTS_rfi_slice_sram512 := sram512
BENCH_RUNS := $(BENCH_TESTS) $(BENCH_OWN_TESTS_$(BLOCK))
BENCH_MISSES := $(BENCH_MISSES_$(BLOCK))

# Files, defines and SRAM model from the design file
bench_design = $(shell python3 -c "import json; design = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_RTL := $(call bench_design,design['files'])
BENCH_DEFINES := $(call bench_design,'-D' + name for name in design.get('defines', []))
BENCH_MACRO := $(call bench_design,design['macros'])
BENCH_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(BENCH_MACRO).v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELL_MODELS = -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_CASES = $(addprefix tests/cases/,$(addsuffix .hex,$(BENCH_RUNS) $(if $(filter rfi_slice,$(BLOCK)),lanes6)))
BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL $(BENCH_DEFINES) --timescale 1ns/1ps

.PHONY: bench bench-lanes6 bench-alpha bench-control bench-cases bench-cases-check

# Regenerate the case files from the model
bench-cases:
	python3 model/gen_cases.py

# Regenerate the cases in a scratch copy and hold the committed ones to them
bench-cases-check:
	@rm -rf $(BENCH_DIR)/cases && mkdir -p $(BENCH_DIR)/cases
	@cp -r model tests $(BENCH_DIR)/cases/
	@cd $(BENCH_DIR)/cases && python3 model/gen_cases.py > ../cases.log 2>&1 || { cat ../cases.log; exit 1; }
	@differ=0; for case in tests/cases/*.hex; do \
		if cmp -s $$case $(BENCH_DIR)/cases/$$case; then echo "bench-cases-check: $$(basename $$case) as the model writes it"; \
		else echo "bench-cases-check: FAIL $$(basename $$case) differs from what the model writes"; differ=1; fi; done; \
	for case in $(BENCH_DIR)/cases/tests/cases/*.hex; do \
		[ -f tests/cases/$$(basename $$case) ] \
			|| { echo "bench-cases-check: FAIL $$(basename $$case) is written by the model but not committed"; differ=1; }; done; \
		test $$differ -eq 0

$(BENCH_DIR)/obj/Vrfi_slice_tb: tb/rfi_slice_tb.sv $(BENCH_DESIGN) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module rfi_slice_tb -Mdir $(BENCH_DIR)/obj \
	  tb/rfi_slice_tb.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/lanes6/Vrfi_slice_lanes6_tb: tb/rfi_slice_tb.sv tb/rfi_slice_lanes6_tb.sv $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/lanes6
	$(BENCH_VERILATOR) --top-module rfi_slice_lanes6_tb -GLANES=6 -Mdir $(BENCH_DIR)/lanes6 \
	  tb/rfi_slice_lanes6_tb.sv tb/rfi_slice_tb.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) \
	  > $(BENCH_DIR)/lanes6/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/lanes6/build.log; exit 1; }

# Run every case of the design. A run passes only with BENCH PASS as its
# last line. A listed miss is reported with its first mismatch and does not
# fail the target, but one that passes does, so that the list is kept true.
bench: $(BENCH_DIR)/obj/Vrfi_slice_tb $(BENCH_CASES)
	@echo "bench: $(BLOCK) from $(BENCH_DESIGN)$(if $(BENCH_DEFINES), with $(BENCH_DEFINES))"
	@failed=0; missed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_RUNS); do \
	  begin=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vrfi_slice_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  printf 'bench: %-14s %6.2f s  %s\n' $$test $$(echo "$$(date +%s.%N) - $$begin" | bc) "$$last"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log | sed 's/^/bench:                 /'; \
	  passed=1; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then passed=0; fi; \
	  case " $(BENCH_MISSES) " in \
	    *" $$test "*) \
	      if [ $$passed -eq 1 ]; then \
	        echo "bench: FAIL $$test is a listed miss of $(BLOCK) but passed"; failed=$$((failed + 1)); \
	      else \
	        echo "bench: LISTED MISS $$test on $(BLOCK), first mismatch:"; \
	        grep -m 1 -e MISMATCH -e Error $(BENCH_DIR)/$$test.log | sed 's/^/bench:   /'; missed=$$((missed + 1)); \
	      fi ;; \
	    *) \
	      if [ $$passed -eq 0 ]; then \
	        failed=$$((failed + 1)); grep -m 5 -e MISMATCH -e Error $(BENCH_DIR)/$$test.log; \
	      fi ;; \
	  esac; \
	done; \
	printf 'bench: %d runs, %d failed, %d listed misses%s, %.1f s\n' $(words $(BENCH_RUNS)) $$failed $$missed \
	  "$(if $(BENCH_MISSES), ($(BENCH_MISSES)))" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ]

# The same bench on the design built with six lanes. The derivative's port
# schedule is laid out for eight lanes, and its RTL stops elaboration at six.
bench-lanes6: $(if $(filter rfi_slice,$(BLOCK)),$(BENCH_DIR)/lanes6/Vrfi_slice_lanes6_tb tests/cases/lanes6.hex)
	@if [ "$(BLOCK)" != rfi_slice ]; then echo "bench-lanes6: FAIL $(BLOCK) has no six-lane build"; exit 1; fi
	@$(BENCH_DIR)/lanes6/Vrfi_slice_lanes6_tb +test=lanes6 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/lanes6/lanes6.log 2>&1; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/lanes6/lanes6.log | tail -n 1); echo "bench-lanes6: $$last"; \
	[ "$$last" = "BENCH PASS" ] || { grep -m 5 -e MISMATCH -e Error $(BENCH_DIR)/lanes6/lanes6.log; exit 1; }

# The extra bench: zero alpha at k = 15 must not count as negative
$(BENCH_DIR)/alpha/Vrfi_slice_alpha_tb: tb/rfi_slice_alpha_tb.sv $(BENCH_DESIGN) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/alpha
	$(BENCH_VERILATOR) --top-module rfi_slice_alpha_tb -Mdir $(BENCH_DIR)/alpha \
	  tb/rfi_slice_alpha_tb.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) \
	  > $(BENCH_DIR)/alpha/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/alpha/build.log; exit 1; }

bench-alpha: $(BENCH_DIR)/alpha/Vrfi_slice_alpha_tb
	@$(BENCH_DIR)/alpha/Vrfi_slice_alpha_tb +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/alpha/alpha.log 2>&1; \
	grep '^bench:' $(BENCH_DIR)/alpha/alpha.log; \
	last=$$(grep -v -e '^- ' $(BENCH_DIR)/alpha/alpha.log | tail -n 1); echo "bench-alpha: $$last"; \
	[ "$$last" = "BENCH PASS" ] || { grep -m 5 'BENCH FAIL' $(BENCH_DIR)/alpha/alpha.log; exit 1; }

# The extra bench of CONTROL's read-back, each read with the other value of
# bit 9 on the data bus
$(BENCH_DIR)/control/Vrfi_slice_control_tb: tb/rfi_slice_control_tb.sv $(BENCH_DESIGN) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/control
	$(BENCH_VERILATOR) --top-module rfi_slice_control_tb -Mdir $(BENCH_DIR)/control \
	  tb/rfi_slice_control_tb.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) \
	  > $(BENCH_DIR)/control/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/control/build.log; exit 1; }

bench-control: $(BENCH_DIR)/control/Vrfi_slice_control_tb
	@$(BENCH_DIR)/control/Vrfi_slice_control_tb +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/control/control.log 2>&1; \
	grep '^bench:' $(BENCH_DIR)/control/control.log; \
	last=$$(grep -v -e '^- ' $(BENCH_DIR)/control/control.log | tail -n 1); echo "bench-control: $$last"; \
	[ "$$last" = "BENCH PASS" ] || { grep -m 5 'BENCH FAIL' $(BENCH_DIR)/control/control.log; exit 1; }

# Sweep every mantissa through the reciprocal: the clamp of y1 must never
# act, which the coverage exclusion of its branches rests on. The self-test
# holds the sweep to a bound that every mantissa breaks.
SWEEP_DIR := $(BUILD)/checks/sweep

.PHONY: reciprocal-sweep reciprocal-sweep-selftest

$(SWEEP_DIR)/obj/Vreciprocal_sweep_tb: tb/reciprocal_sweep_tb.sv rtl/reciprocal.v
	@mkdir -p $(SWEEP_DIR)
	$(BENCH_VERILATOR) --top-module reciprocal_sweep_tb -Mdir $(SWEEP_DIR)/obj \
	  tb/reciprocal_sweep_tb.sv rtl/reciprocal.v > $(SWEEP_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SWEEP_DIR)/build.log; exit 1; }

reciprocal-sweep: $(SWEEP_DIR)/obj/Vreciprocal_sweep_tb
	@$< > $(SWEEP_DIR)/sweep.log 2>&1; status=$$?; grep '^sweep:' $(SWEEP_DIR)/sweep.log; \
	last=$$(grep -v -e '^- ' $(SWEEP_DIR)/sweep.log | tail -n 1); echo "reciprocal-sweep: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "SWEEP PASS" ]

reciprocal-sweep-selftest: $(SWEEP_DIR)/obj/Vreciprocal_sweep_tb
	@echo "reciprocal-sweep: bound of 2^16, expecting a failure"
	@if $< +limit_bits=16 > $(SWEEP_DIR)/sweep_bad.log 2>&1; then \
	  echo "reciprocal-sweep: FAIL, the sweep passed a bound that every mantissa breaks"; exit 1; fi; \
	grep -q 'SWEEP FAIL' $(SWEEP_DIR)/sweep_bad.log && grep -q 'reaches 2^16' $(SWEEP_DIR)/sweep_bad.log \
	  && echo "reciprocal-sweep: PASS, the bad bound failed as expected"

# Port schedule coverage of the derivative on four 512x64 SRAMs: the main
# bench with a monitor bound into update_seq, which counts the output path's
# pairs by frame phase, the stages that INIT and the core reset cut, and
# fails on a bin that the sram512 run leaves empty. It reads inside the
# design, so the sign-off does not run it. The self-test plays the workload
# case, which has no INIT and no core reset.
COVER_DIR = $(BENCH_DIR)/cover

.PHONY: bench-schedule-cover bench-schedule-cover-selftest

$(COVER_DIR)/obj/Vrfi_slice_tb: tb/rfi_slice_tb.sv tb/sram512_schedule_cover.sv $(BENCH_DESIGN) $(BENCH_RTL)
	@test "$(BLOCK)" = rfi_slice_sram512 || { echo "bench-schedule-cover: FAIL $(BLOCK) has no 512-word schedule"; exit 1; }
	@mkdir -p $(COVER_DIR)
	$(BENCH_VERILATOR) --top-module rfi_slice_tb -Mdir $(COVER_DIR)/obj \
	  tb/rfi_slice_tb.sv tb/sram512_schedule_cover.sv $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) \
	  > $(COVER_DIR)/build.log 2>&1 || { tail -n 30 $(COVER_DIR)/build.log; exit 1; }

bench-schedule-cover: $(COVER_DIR)/obj/Vrfi_slice_tb tests/cases/sram512.hex
	@$< +test=sram512 +period_ns=$(BENCH_PERIOD_NS) > $(COVER_DIR)/sram512.log 2>&1; \
	grep '^cover:' $(COVER_DIR)/sram512.log; \
	grep -q '^BENCH PASS' $(COVER_DIR)/sram512.log || { echo "bench-schedule-cover: FAIL the run failed"; exit 1; }; \
	last=$$(grep -v '^- ' $(COVER_DIR)/sram512.log | tail -n 1); echo "bench-schedule-cover: $$last"; \
	[ "$$last" = "COVER PASS" ]

bench-schedule-cover-selftest: $(COVER_DIR)/obj/Vrfi_slice_tb tests/cases/workload.hex
	@echo "bench-schedule-cover: workload case, expecting a failure"
	@$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(COVER_DIR)/workload.log 2>&1; \
	grep -q '^BENCH PASS' $(COVER_DIR)/workload.log || { echo "bench-schedule-cover: FAIL the workload run failed"; exit 1; }; \
	if [ "$$(grep -v '^- ' $(COVER_DIR)/workload.log | tail -n 1)" != "COVER FAIL" ]; then \
	  echo "bench-schedule-cover: FAIL the coverage passed a case without INIT or core reset"; exit 1; fi; \
	grep -m 3 -e 'no INIT' -e 'no core reset' $(COVER_DIR)/workload.log; \
	echo "bench-schedule-cover: PASS, the workload case failed as expected"
