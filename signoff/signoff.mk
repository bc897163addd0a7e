# Sign-off and target checks

SIGNOFF_CONFIG := signoff/rfi_slice.toml
SIGNOFF_JOBS ?= 4
PLACED_DEF ?= build/flow/place.def
FLOW_SETTINGS = $(sort $(wildcard flow/settings.*))
TARGET_CASES = $(sort $(wildcard tests/cases/targets/*.def))

.PHONY: signoff-ci signoff-early check-targets check-targets-selftest

# Run the landing checks of the sources, coverage included from RTL freeze on
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Hold the constraints of the placed design to the limits
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
check-targets: $(PLACED_DEF)
	python3 scripts/check_targets.py --pending signoff/pending $(PLACED_DEF) $(FLOW_SETTINGS)

# Run the target checker on bad inputs, each of which must fail as its .expect file says
check-targets-selftest:
	@mkdir -p build/targets
	@passed=0; failed=0; \
	for def in $(TARGET_CASES); do \
	  case=$${def%.def}; name=$$(basename $$case); log=build/targets/$$name.log; \
	  echo "check-targets-selftest: $$name"; \
	  if python3 scripts/check_targets.py $$def tests/cases/targets/settings.tcl > $$log 2>&1; then \
	    echo "  FAIL $$name: the checker passed a bad input"; failed=$$((failed + 1)); continue; \
	  fi; \
	  while IFS=$$'\t' read -r check text; do \
	    if grep -F "FAIL $$check:" $$log | grep -qF -- "$$text"; then \
	      echo "  PASS $$name: $$check, $$text"; passed=$$((passed + 1)); \
	    else \
	      echo "  FAIL $$name: $$check did not report '$$text'"; failed=$$((failed + 1)); \
	    fi; \
	  done < $$case.expect; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0
