# Sign-off and target checks

SIGNOFF_CONFIG := $(FLOW_CONFIG)
SIGNOFF_JOBS ?= 4
PLACED_DEF ?= $(FLOW_BUILD)/place.def
ROUTED_DEF ?= $(FLOW_BUILD)/final.def
TARGET_CASES = $(sort $(wildcard tests/cases/targets/*.def))
TARGET_CASES_SRAM512 = $(sort $(wildcard tests/cases/targets/sram512/*.def))

# Folders of each design's runs, the base's without a suffix
SIGNOFF_SUFFIX := $(if $(filter rfi_slice,$(BLOCK)),,_$(BLOCK:rfi_slice_%=%))
TARGETS_DIR := $(BUILD)/targets$(SIGNOFF_SUFFIX)

.PHONY: signoff-ci signoff-early check-targets check-targets-selftest check-targets-routed check-targets-routed-selftest

# Run the landing checks of the sources under the grade that the layout is
# closed at, and the lock and design checks under any other. Both designs
# run coverage and mutants from RTL freeze on. A run passes with exit 0
# and a verdict of PASS, PARTIAL or OPEN as its last line.
SIGNOFF_CI_CHECKS_rfi_slice := lock,design,bench,coverage,mutants
SIGNOFF_CI_CHECKS_rfi_slice_sram512 := lock,design,bench,coverage,mutants
SIGNOFF_GRADE_CHECKS := lock,design
SIGNOFF_CI_GRADES := $(filter-out $(SIGNOFF_CONFIG),$(SIGNOFF_GRADES))

define signoff_verdict
	@mkdir -p $(dir $(2))
	@echo "$(1)"
	@set -o pipefail; $(1) 2>&1 | tee $(2)
	@verdict=$$(grep '^SIGNOFF ' $(2) | tail -n 1); \
	case "$$verdict" in \
		"SIGNOFF PASS "*|"SIGNOFF PARTIAL "*|"SIGNOFF OPEN "*) ;; \
		*) echo "signoff: FAIL the run gave no passing verdict ($${verdict:-none}), log $(2)"; exit 1;; \
	esac
endef

signoff-ci:
	@test -n "$(SIGNOFF_CI_CHECKS_$(BLOCK))" || { echo "signoff-ci: FAIL no landing checks of $(BLOCK)"; exit 1; }
	$(call signoff_verdict,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_CI_CHECKS_$(BLOCK)) \
		--out $(BUILD)/signoff/ci$(SIGNOFF_SUFFIX),$(BUILD)/signoff/ci$(SIGNOFF_SUFFIX).log)
	$(if $(SIGNOFF_CI_GRADES),$(call signoff_verdict,signoff run $(SIGNOFF_CI_GRADES) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_GRADE_CHECKS) \
		--out $(BUILD)/signoff/ci_grades$(SIGNOFF_SUFFIX),$(BUILD)/signoff/ci_grades$(SIGNOFF_SUFFIX).log))

# Hold the constraints of the placed design to the limits
signoff-early: $(PLACED_DEF)
	$(call signoff_verdict,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow_build=$(FLOW_BUILD) --early $(PLACED_DEF) \
		--out $(BUILD)/signoff/early$(SIGNOFF_SUFFIX),$(BUILD)/signoff/early$(SIGNOFF_SUFFIX).log)

# Hold the placed design to the floorplan and scan targets
check-targets: $(PLACED_DEF)
	python3 scripts/check_targets.py --design $(BLOCK) --pending signoff/pending $(PLACED_DEF) $(FLOW_SETTINGS)

# Hold the routed layout to the same targets after sign-off
check-targets-routed: $(ROUTED_DEF)
	python3 scripts/check_targets.py --design $(BLOCK) --routed --pending signoff/pending $(ROUTED_DEF) $(FLOW_SETTINGS)

# Run the routed checks with the own checks after sign-off
own-checks: check-targets-routed check-targets-routed-selftest

# Run the target checker on one bad input, which must fail with every
# line of its expect file among the FAIL lines of its check
define targets_case
	echo "$@: $(1)"; \
	if python3 scripts/check_targets.py $(2) > $(TARGETS_DIR)/$(1).log 2>&1; then \
	  echo "  FAIL $(1): the checker passed a bad input"; failed=$$((failed + 1)); \
	else \
	  while IFS=$$'\t' read -r check text; do \
	    if grep -F "FAIL $$check:" $(TARGETS_DIR)/$(1).log | grep -qF -- "$$text"; then \
	      echo "  PASS $(1): $$check, $$text"; passed=$$((passed + 1)); \
	    else \
	      echo "  FAIL $(1): $$check did not report '$$text'"; failed=$$((failed + 1)); \
	    fi; \
	  done < $(3); \
	fi;
endef

# Run the hand-written bad cases of each design, the placed layout with
# one spare group removed, and that layout with one spare in use against
# bad copies of its change log, after its own log has passed
TARGETS_CHANGES := $(TARGETS_DIR)/changes
targets_changes_run = python3 scripts/check_targets.py --design $(BLOCK) --changes $(TARGETS_CHANGES)/$(1).rpt --pending signoff/pending \
	$(TARGETS_CHANGES)/changed.def $(FLOW_SETTINGS)

check-targets-selftest: $(PLACED_DEF)
	@mkdir -p $(TARGETS_DIR)
	@python3 tests/cases/spares/drop_group.py $(FLOW_SETTINGS) $(PLACED_DEF) $(TARGETS_DIR)/missing_group.def
	@python3 tests/cases/spares/change_logs.py $(FLOW_SETTINGS) $(PLACED_DEF) $(TARGETS_CHANGES)
	@echo "$@: changed layout with its own change log"
	@$(call targets_changes_run,good) > $(TARGETS_CHANGES)/good.log 2>&1 \
		|| { grep FAIL $(TARGETS_CHANGES)/good.log; echo "  FAIL the checker failed the change log of the layout"; exit 1; }
	@passed=0; failed=0; \
	$(foreach def,$(TARGET_CASES),$(call targets_case,$(basename $(notdir $(def))),$(def) tests/cases/targets/settings.tcl,$(def:.def=.expect))) \
	$(foreach def,$(TARGET_CASES_SRAM512),$(call targets_case,sram512_$(basename $(notdir $(def))),--design rfi_slice_sram512 $(def) tests/cases/targets/sram512/settings.tcl,$(def:.def=.expect))) \
	$(call targets_case,missing_group,--design $(BLOCK) --pending signoff/pending $(TARGETS_DIR)/missing_group.def $(FLOW_SETTINGS),$(SPARE_CASES)/targets.expect) \
	$(foreach case,unlogged still_free unshown unknown_line,$(call targets_case,$(case),--design $(BLOCK) --changes $(TARGETS_CHANGES)/$(case).rpt --pending signoff/pending $(TARGETS_CHANGES)/changed.def $(FLOW_SETTINGS),$(TARGETS_CHANGES)/$(case).expect)) \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0

# Run the routed layout with one spare group removed
check-targets-routed-selftest: $(ROUTED_DEF)
	@mkdir -p $(TARGETS_DIR)
	@python3 tests/cases/spares/drop_group.py $(FLOW_SETTINGS) $(ROUTED_DEF) $(TARGETS_DIR)/missing_group_routed.def
	@passed=0; failed=0; \
	$(call targets_case,missing_group_routed,--design $(BLOCK) --routed --pending signoff/pending $(TARGETS_DIR)/missing_group_routed.def $(FLOW_SETTINGS),$(SPARE_CASES)/targets.expect) \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0

