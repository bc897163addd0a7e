# Testbench of the FREEZE_ALL ECO copy

ECO2_BENCH_DIR := $(ECO2_BUILD)/bench
ECO2_DESIGN := $(ECO2_BUILD)/design.json
ECO2_MUTANTS := $(sort $(wildcard tests/cases/mutants/eco2_*.patch))
ECO2_MUTANT_SECONDS := 120

# One line per bench run of the patched copy: a name made of the plusargs'
# values without the case folder, then the plusargs
ECO2_RUNS = python3 -c 'import json, sys; \
	[print("+".join(a.split("=", 1)[1] for a in p.split() if not a.startswith("+cases=")), p) \
	 for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO2_DESIGN)

# Verilator build of the bench: $(1) folder, $(2) RTL files
define eco2_bench_build
	@mkdir -p $(1)
	$(BENCH_VERILATOR) --top-module rfi_slice_tb -Mdir $(1)/obj $(ECO2_SRC)/tb/rfi_slice_tb.sv $(2) \
	  $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# A run passes with a zero exit and BENCH PASS as its last line, FIGURE lines aside
define eco2_run_passed
{ [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1)" = "BENCH PASS" ] \
  && ! grep -q 'BENCH FAIL' $(1); }
endef

.PHONY: eco2-bench eco2-cases eco2-mutants

$(ECO2_BENCH_DIR)/obj/Vrfi_slice_tb: $(ECO2_DESIGN)
	$(call eco2_bench_build,$(ECO2_BENCH_DIR),$(ECO2_RTL))

# Run every bench run of the patched design description
eco2-bench: $(ECO2_BENCH_DIR)/obj/Vrfi_slice_tb
	@failed=0; total=0; start=$$(date +%s.%N); \
	while read -r name plusargs; do \
	  total=$$((total + 1)); log=$(ECO2_BENCH_DIR)/$$name.log; begin=$$(date +%s.%N); \
	  $< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  printf 'eco2-bench: %-22s %6.2f s  %s\n' $$name $$(echo "$$(date +%s.%N) - $$begin" | bc) "$$last"; \
	  grep '^FIGURE' $$log | sed 's/^/eco2-bench:                         /'; \
	  if ! $(call eco2_run_passed,$$log); then \
	    failed=$$((failed + 1)); grep -m 5 -e MISMATCH -e Error $$log; \
	  fi; \
	done < <($(ECO2_RUNS)); \
	printf 'eco2-bench: %d runs, %d failed, %.1f s\n' $$total $$failed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]

# Regenerate the cases with the patched generator and hold the copy's to them
eco2-cases: $(ECO2_DESIGN)
	@rm -rf $(ECO2_BENCH_DIR)/cases && mkdir -p $(ECO2_BENCH_DIR)/cases
	@cp -r $(ECO2_SRC)/model $(ECO2_BENCH_DIR)/cases/
	@echo "eco2-cases: writing every case with the patched generator"
	@cd $(ECO2_BENCH_DIR)/cases && python3 model/gen_cases.py > ../cases.log 2>&1 || { cat ../cases.log; exit 1; }
	@differ=0; \
	for case in $(ECO2_BENCH_DIR)/cases/tests/cases/*.hex; do \
	  copy=$(ECO2_SRC)/tests/cases/$$(basename $$case); \
	  if cmp -s $$case $$copy; then echo "eco2-cases: $$(basename $$case) as the model writes it"; \
	  else echo "eco2-cases: FAIL $$(basename $$case) differs from what the model writes, or is missing"; differ=1; fi; \
	done; \
	for copy in $(ECO2_SRC)/tests/cases/*.hex; do \
	  [ -f $(ECO2_BENCH_DIR)/cases/tests/cases/$$(basename $$copy) ] \
	    || { echo "eco2-cases: FAIL $$(basename $$copy) is not written by the model"; differ=1; }; \
	done; \
	test $$differ -eq 0

# Mutants of the ECO's RTL lines. Each is built on its own copy of the
# patched RTL and must fail the freeze_all run, or failing that another run.
eco2-mutants: $(ECO2_BENCH_DIR)/obj/Vrfi_slice_tb
	@test -n "$(ECO2_MUTANTS)" || { echo "eco2-mutants: FAIL no tests/cases/mutants/eco2_*.patch"; exit 1; }
	@grep 'freeze_all' <($(ECO2_RUNS)) > $(ECO2_BUILD)/mutant_runs.txt \
	  || { echo "eco2-mutants: FAIL no bench run plays freeze_all"; exit 1; }
	@echo "eco2-mutants: the unmutated bench on the freeze_all run first"
	@while read -r name plusargs; do \
	  log=$(ECO2_BENCH_DIR)/$$name.log; \
	  $< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call eco2_run_passed,$$log) || { echo "eco2-mutants: FAIL $$name fails without a mutant"; exit 1; }; \
	done < $(ECO2_BUILD)/mutant_runs.txt
	@caught=0; survived=""; \
	for mutant in $(ECO2_MUTANTS); do \
	  name=$$(basename $$mutant .patch); dir=$(ECO2_BUILD)/mutants/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/src/rtl && cp $(ECO2_SRC)/rtl/* $$dir/src/rtl/; \
	  patch -s -p1 -d $$dir/src < $$mutant || { echo "eco2-mutants: FAIL $$name does not apply"; exit 1; }; \
	  $(BENCH_VERILATOR) --top-module rfi_slice_tb -Mdir $$dir/obj $(ECO2_SRC)/tb/rfi_slice_tb.sv \
	    $(patsubst $(ECO2_SRC)/%,$$dir/src/%,$(ECO2_RTL)) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) \
	    > $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; echo "eco2-mutants: FAIL $$name does not build"; exit 1; }; \
	  verdict=""; \
	  for runs in freeze_all others; do \
	    if [ $$runs = freeze_all ]; then list=$(ECO2_BUILD)/mutant_runs.txt; \
	    else list=$$dir/runs.txt; grep -v -x -F -f $(ECO2_BUILD)/mutant_runs.txt <($(ECO2_RUNS)) > $$list; fi; \
	    while read -r run plusargs; do \
	      log=$$dir/$$run.log; \
	      timeout $(ECO2_MUTANT_SECONDS) $$dir/obj/Vrfi_slice_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	      if ! $(call eco2_run_passed,$$log); then \
	        why=$$(grep -m 1 -e MISMATCH -e 'Error' $$log | cut -c 1-110); \
	        [ $$status -eq 124 ] && why="timed out after $(ECO2_MUTANT_SECONDS) s"; \
	        verdict="caught by $$run: $$why"; break; \
	      fi; \
	    done < $$list; \
	    [ -n "$$verdict" ] && break; \
	  done; \
	  if [ -n "$$verdict" ]; then caught=$$((caught + 1)); echo "eco2-mutants: $$name $$verdict"; \
	  else survived="$$survived $$name"; echo "eco2-mutants: SURVIVOR $$name passes every run"; fi; \
	done; \
	echo "eco2-mutants: $(words $(ECO2_MUTANTS)) mutants, $$caught caught"; \
	[ -z "$$survived" ] || { echo "eco2-mutants: FAIL survivors:$$survived"; exit 1; }
