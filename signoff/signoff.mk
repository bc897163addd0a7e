# Sign-off and target checks

SIGNOFF_CONFIG := $(FLOW_CONFIG)
SIGNOFF_GRADES := signoff/rfi_slice.toml signoff/rfi_slice_150.toml
SIGNOFF_JOBS ?= 4
PLACED_DEF ?= $(BUILD)/flow/place.def
ROUTED_DEF ?= $(BUILD)/flow/final.def
FLOW_SETTINGS = $(sort $(wildcard flow/settings.*))
TARGET_CASES = $(sort $(wildcard tests/cases/targets/*.def))

.PHONY: signoff-ci signoff-early check-targets check-targets-selftest check-targets-routed check-targets-routed-selftest

# Run the landing checks of the sources, coverage included from RTL freeze
# on, under the grade that the layout is closed at, and the lock and design
# checks under the other
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run $(filter-out $(SIGNOFF_CONFIG),$(SIGNOFF_GRADES)) -j $(SIGNOFF_JOBS) --only lock,design \
		--out build/signoff/ci_grades

# Hold the constraints of the placed design to the limits
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
check-targets: $(PLACED_DEF)
	python3 scripts/check_targets.py --pending signoff/pending $(PLACED_DEF) $(FLOW_SETTINGS)

# Hold the routed layout to the same targets after sign-off
check-targets-routed: $(ROUTED_DEF)
	python3 scripts/check_targets.py --routed --pending signoff/pending $(ROUTED_DEF) $(FLOW_SETTINGS)

# Run the routed checks with the own checks after sign-off
own-checks: check-targets-routed check-targets-routed-selftest

# Run the target checker on one bad input, which must fail with every
# line of its expect file among the FAIL lines of its check
define targets_case
	echo "$@: $(1)"; \
	if python3 scripts/check_targets.py $(2) > $(BUILD)/targets/$(1).log 2>&1; then \
	  echo "  FAIL $(1): the checker passed a bad input"; failed=$$((failed + 1)); \
	else \
	  while IFS=$$'\t' read -r check text; do \
	    if grep -F "FAIL $$check:" $(BUILD)/targets/$(1).log | grep -qF -- "$$text"; then \
	      echo "  PASS $(1): $$check, $$text"; passed=$$((passed + 1)); \
	    else \
	      echo "  FAIL $(1): $$check did not report '$$text'"; failed=$$((failed + 1)); \
	    fi; \
	  done < $(3); \
	fi;
endef

# Run the hand-written bad cases, the placed layout with one spare group
# removed, and that layout with one spare in use against bad copies of its
# change log, after its own log has passed
TARGETS_CHANGES := $(BUILD)/targets/changes
targets_changes_run = python3 scripts/check_targets.py --changes $(TARGETS_CHANGES)/$(1).rpt --pending signoff/pending \
	$(TARGETS_CHANGES)/changed.def $(FLOW_SETTINGS)

check-targets-selftest: $(PLACED_DEF)
	@mkdir -p $(BUILD)/targets
	@python3 tests/cases/spares/drop_group.py flow/settings.tcl $(PLACED_DEF) $(BUILD)/targets/missing_group.def
	@python3 tests/cases/spares/change_logs.py flow/settings.tcl $(PLACED_DEF) $(TARGETS_CHANGES)
	@echo "$@: changed layout with its own change log"
	@$(call targets_changes_run,good) > $(TARGETS_CHANGES)/good.log 2>&1 \
		|| { grep FAIL $(TARGETS_CHANGES)/good.log; echo "  FAIL the checker failed the change log of the layout"; exit 1; }
	@passed=0; failed=0; \
	$(foreach def,$(TARGET_CASES),$(call targets_case,$(basename $(notdir $(def))),$(def) tests/cases/targets/settings.tcl,$(def:.def=.expect))) \
	$(call targets_case,missing_group,--pending signoff/pending $(BUILD)/targets/missing_group.def $(FLOW_SETTINGS),tests/cases/spares/targets.expect) \
	$(foreach case,unlogged still_free unshown unknown_line,$(call targets_case,$(case),--changes $(TARGETS_CHANGES)/$(case).rpt --pending signoff/pending $(TARGETS_CHANGES)/changed.def $(FLOW_SETTINGS),$(TARGETS_CHANGES)/$(case).expect)) \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0

# Run the routed layout with one spare group removed
check-targets-routed-selftest: $(ROUTED_DEF)
	@mkdir -p $(BUILD)/targets
	@python3 tests/cases/spares/drop_group.py flow/settings.tcl $(ROUTED_DEF) $(BUILD)/targets/missing_group_routed.def
	@passed=0; failed=0; \
	$(call targets_case,missing_group_routed,--routed --pending signoff/pending $(BUILD)/targets/missing_group_routed.def $(FLOW_SETTINGS),tests/cases/spares/targets.expect) \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0
