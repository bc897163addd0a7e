# Hand-written mutants on the bench

# Each design has mutants of its own lines and plays the runs most likely to
# fail first. A listed miss of the design is not played.
MUTANTS_DIR := $(BUILD)/mutants$(if $(filter rfi_slice,$(BLOCK)),,_$(BLOCK:rfi_slice_%=%))
HAND_MUTANTS_rfi_slice := $(sort $(wildcard tests/cases/mutants/freeze_all_*.patch)) \
                          $(sort $(wildcard tests/cases/mutants/freeze_k_*.patch))
HAND_MUTANTS_rfi_slice_sram512 := $(sort $(wildcard tests/cases/mutants/sram512_*.patch))
HAND_MUTANT_FIRST_rfi_slice := freeze_all freeze_k
HAND_MUTANT_FIRST_rfi_slice_sram512 := sram512
HAND_MUTANTS := $(HAND_MUTANTS_$(BLOCK))
HAND_MUTANT_FIRST := $(HAND_MUTANT_FIRST_$(BLOCK))
HAND_MUTANT_RUNS := $(HAND_MUTANT_FIRST) $(filter-out $(HAND_MUTANT_FIRST) $(BENCH_MISSES),$(BENCH_RUNS))
HAND_MUTANT_SECONDS := 120

# A run passes with a zero exit and BENCH PASS as its last line, FIGURE lines aside
define bench_run_passed
{ [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1)" = "BENCH PASS" ] \
  && ! grep -q 'BENCH FAIL' $(1); }
endef

# Verilator build of a bench top on a patched copy of the RTL: $(1) folder,
# $(2) top, $(3) bench files, $(4) patch
define bench_mutant_build
rm -rf $(1) && mkdir -p $(1)/src && cp --parents $(BENCH_RTL) $(wildcard rtl/*.vh) $(1)/src/ \
  && { patch -s -p1 -d $(1)/src < $(4) || { echo "$(4) does not apply"; false; }; } \
  && { $(BENCH_VERILATOR) --top-module $(2) -Mdir $(1)/obj $(3) $(addprefix $(1)/src/,$(BENCH_RTL)) \
       $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) > $(1)/build.log 2>&1 \
       || { tail -n 30 $(1)/build.log; echo "$(1) does not build"; false; }; }
endef

HAND_MUTANT_VERDICTS := $(patsubst tests/cases/mutants/%.patch,$(MUTANTS_DIR)/%/verdict,$(HAND_MUTANTS))
HAND_MUTANT_JOBS := 2

.PHONY: hand-mutants bench-control-selftest

# Build the bench on a mutant and play the FREEZE_ALL runs, then the others,
# until one fails; the verdict names the run or the survivor
$(MUTANTS_DIR)/%/verdict: tests/cases/mutants/%.patch tb/rfi_slice_tb.sv $(BENCH_RTL) $(BENCH_CASES) \
		$(addprefix tests/cases/,$(addsuffix .hex,$(HAND_MUTANT_FIRST)))
	@$(call bench_mutant_build,$(@D),rfi_slice_tb,tb/rfi_slice_tb.sv,$<)
	@verdict="SURVIVOR $* passes every run"; \
	for run in $(HAND_MUTANT_RUNS); do \
	  log=$(@D)/$$run.log; \
	  timeout $(HAND_MUTANT_SECONDS) $(@D)/obj/Vrfi_slice_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if ! $(call bench_run_passed,$$log); then \
	    why=$$(grep -m 1 -e MISMATCH -e Error $$log | cut -c 1-110); \
	    [ $$status -eq 124 ] && why="timed out after $(HAND_MUTANT_SECONDS) s"; \
	    verdict="$* caught by $$run: $$why"; break; \
	  fi; \
	done; \
	echo "hand-mutants: $$verdict"; echo "$$verdict" > $@

# Run the mutants two at a time, after the bench without a mutant has
# passed the first runs. A survivor fails the target.
hand-mutants: $(BENCH_DIR)/obj/Vrfi_slice_tb $(BENCH_CASES) $(addprefix tests/cases/,$(addsuffix .hex,$(HAND_MUTANT_FIRST)))
	@test -n "$(HAND_MUTANTS)" || { echo "hand-mutants: FAIL no mutant of $(BLOCK) in tests/cases/mutants"; exit 1; }
	@mkdir -p $(MUTANTS_DIR)
	@echo "hand-mutants: the bench without a mutant on $(HAND_MUTANT_FIRST)"
	@for run in $(HAND_MUTANT_FIRST); do \
	  log=$(MUTANTS_DIR)/$$run.log; \
	  $(BENCH_DIR)/obj/Vrfi_slice_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call bench_run_passed,$$log) || { echo "hand-mutants: FAIL $$run fails without a mutant"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HAND_MUTANT_JOBS) -O $(HAND_MUTANT_VERDICTS) || exit 1; \
	caught=$$(grep -l ' caught by ' $(HAND_MUTANT_VERDICTS) | wc -l); \
	echo "hand-mutants: $(words $(HAND_MUTANTS)) mutants, $$caught caught, $$(( $$(date +%s) - start )) s"; \
	! grep -h '^SURVIVOR' $(HAND_MUTANT_VERDICTS) | sed 's/^/hand-mutants: FAIL /' | grep .

# The read-back bench on the mutant that lets a read of CONTROL load
# FREEZE_ALL from the data bus
bench-control-selftest:
	@echo "bench-control: freeze_all_read_enable, expecting a failure"
	@$(call bench_mutant_build,$(MUTANTS_DIR)/control,rfi_slice_control_tb,tb/rfi_slice_control_tb.sv,tests/cases/mutants/freeze_all_read_enable.patch)
	@$(MUTANTS_DIR)/control/obj/Vrfi_slice_control_tb +period_ns=$(BENCH_PERIOD_NS) > $(MUTANTS_DIR)/control/control.log 2>&1; \
	status=$$?; \
	if $(call bench_run_passed,$(MUTANTS_DIR)/control/control.log); then \
	  echo "bench-control: FAIL the bench passed on the mutant"; exit 1; fi; \
	grep -m 1 'BENCH FAIL' $(MUTANTS_DIR)/control/control.log | cut -c 1-120; \
	echo "bench-control: PASS, the mutant failed as expected"
