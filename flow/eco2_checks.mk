# Own checks of the metal-only ECO

# The checks run make on this file again, so it is read once even when the
# Makefile includes it and it is also given with -f
ifndef ECO2_CHECKS_FILE
ECO2_CHECKS_FILE := $(lastword $(MAKEFILE_LIST))

ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_CHANGES := $(ECO2_FLOW)/reports/eco2_changes.rpt
ECO2_CHECK_DEF ?= $(ECO2_FLOW)/final.def
ECO2_CHECK_NETLIST ?= $(ECO2_FLOW)/final.v
ECO2_CHAINS := $(FLOW_BASE)/reports/scan_chains.rpt
ECO2_CENSUS_REPORT := $(ECO2_FLOW)/reports/$(basename $(notdir $(ECO2_CHECK_DEF)))_census.rpt
ECO2_CHECK_THREADS := 4
ECO2_CHECKS_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(ECO2_CHECKS_FILE)

.PHONY: eco2-checks eco2-targets eco2-census eco2-scan-shift eco2-xcheck eco2-checks-selftest

# The layout, netlist and log are not prerequisites, because make would
# then route the ECO again. A missing input fails the check.
define eco2_inputs
	@for file in $(2); do \
		test -s $$file || { echo "$(1): FAIL $$file is missing"; exit 1; }; done
endef

# Run make on each step, every step even after a failure
eco2-checks:
	@failed=""; \
	for step in eco2-targets eco2-census eco2-scan-shift eco2-xcheck eco2-checks-selftest; do \
		echo "eco2-checks: $$step"; \
		$(ECO2_CHECKS_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -z "$$failed" ]; then echo "eco2-checks: every step passed"; \
	else echo "eco2-checks: FAIL$$failed"; exit 1; fi

# Target checks with the change log

eco2_targets_run = python3 scripts/check_targets.py --routed --changes $(2) --pending signoff/pending $(1) \
	$(FLOW_SETTINGS)

eco2-targets:
	$(call eco2_inputs,eco2-targets,$(ECO2_CHECK_DEF) $(ECO2_CHANGES))
	@mkdir -p $(ECO2_CHECKS)
	@set -o pipefail; $(call eco2_targets_run,$(ECO2_CHECK_DEF),$(ECO2_CHANGES)) 2>&1 | tee $(ECO2_CHECKS)/targets.log

# Census with the used spares apart

eco2_census_run = env CENSUS_DEF=$(1) CENSUS_REPORT=$(2) CENSUS_CHANGES=$(3) FLOW_BUILD=$(ECO2_FLOW) \
	FLOW_THREADS=$(ECO2_CHECK_THREADS) $(PNR_EXE) -exit -no_splash -threads $(ECO2_CHECK_THREADS) scripts/cell_census.tcl

eco2-census:
	$(call eco2_inputs,eco2-census,$(ECO2_CHECK_DEF) $(ECO2_CHANGES))
	@mkdir -p $(ECO2_CHECKS) $(dir $(ECO2_CENSUS_REPORT))
	@set -o pipefail; $(call eco2_census_run,$(ECO2_CHECK_DEF),$(ECO2_CENSUS_REPORT),$(ECO2_CHANGES)) 2>&1 \
		| tee $(ECO2_CHECKS)/census.log | awk '/^census: |^Error/ {print; fflush()}'
	@echo "eco2-census: report $(ECO2_CENSUS_REPORT)"

# Scan shift on the ECO netlist with the base chains, which the ECO keeps.
# Each spare flip-flop of the log must stand in a chain.

eco2_chained = awk 'FILENAME == ARGV[1] {if ($$1 == "used" && $$6 == "flop") {used[$$2] = 1; count++}; next} \
	{place[$$1]++} ($$2 in used) {found[$$2] = $$1 ", member " place[$$1]} \
	END {if (count == 0) print "eco2-scan-shift: no spare flip-flop used"; \
	for (name in used) { \
		if (name in found) printf "eco2-scan-shift: used %s in chain %s\n", name, found[name]; \
		else {printf "eco2-scan-shift: FAIL used spare flip-flop %s is in no chain\n", name; failed = 1}}; \
	exit failed}' $(1) $(2)

eco2-scan-shift:
	$(call eco2_inputs,eco2-scan-shift,$(ECO2_CHECK_NETLIST) $(ECO2_CHAINS) $(ECO2_CHANGES))
	@$(call eco2_chained,$(ECO2_CHANGES),$(ECO2_CHAINS))
	@$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(ECO2_CHECKS) SCAN_NETLIST=$(ECO2_CHECK_NETLIST) \
		SCAN_REPORT=$(ECO2_CHAINS)

# Unknown outputs after reset, with the patched copy's four-state bench,
# on the patched RTL and on the ECO netlist

ifneq ($(CHECKS_DIR),$(ECO2_CHECKS))
$(ECO2_CHECKS)/xcheck_rtl.f: $(ECO2_BUILD)/design.json
	@mkdir -p $(@D)
	@echo $(ECO2_SRC)/tb/xcheck_tb.sv $(ECO2_RTL) $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

$(ECO2_CHECKS)/xcheck_netlist.f: $(ECO2_BUILD)/design.json
	@mkdir -p $(@D)
	@echo $(ECO2_SRC)/tb/xcheck_tb.sv $(ECO2_CHECKS)/xcheck/netlist.v $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@
endif

eco2-xcheck: $(ECO2_CHECKS)/xcheck_rtl.f $(ECO2_CHECKS)/xcheck_netlist.f
	$(call checks_run,xcheck,$(ECO2_CHECKS)/xcheck/rtl.log,$(call checks_sim,$(ECO2_CHECKS)/xcheck_rtl.f,xcheck_tb,),XCHECK PASS)
	$(call checks_snapshot,$(ECO2_CHECK_NETLIST),$(ECO2_CHAINS),xcheck,$(ECO2_CHECKS)/xcheck)
	$(call checks_run,xcheck,$(ECO2_CHECKS)/xcheck/netlist.log,$(call checks_sim,$(ECO2_CHECKS)/xcheck_netlist.f,xcheck_tb,$(CHECKS_SIM_NETLIST) +flush=$$($(call checks_longest,$(ECO2_CHECKS)/xcheck/scan_chains.rpt))),XCHECK PASS)

# Bad inputs: copies of the change log and the chain report, each with the
# messages its check must give

# Run the target checker on one bad log, which must fail with every line of
# the case's expect file among the FAIL lines of its check
define eco2_targets_case
	echo "eco2-checks-selftest: $(1)"; \
	if $(call eco2_targets_run,$(ECO2_CHECK_DEF),$(ECO2_CHECKS)/bad/$(1).rpt) > $(ECO2_CHECKS)/bad/$(1).log 2>&1; then \
		echo "  FAIL $(1): the checker passed a bad input"; failed=$$((failed + 1)); \
	else \
		while IFS=$$'\t' read -r check text; do \
			if grep -F "FAIL $$check:" $(ECO2_CHECKS)/bad/$(1).log | grep -qF -- "$$text"; then \
				echo "  PASS $(1): $$check, $$text"; passed=$$((passed + 1)); \
			else \
				echo "  FAIL $(1): $$check did not report '$$text'"; failed=$$((failed + 1)); fi; \
		done < $(ECO2_CHECKS)/bad/$(1).expect; \
	fi;
endef

eco2-checks-selftest:
	$(call eco2_inputs,eco2-checks-selftest,$(ECO2_CHECK_DEF) $(ECO2_CHANGES) $(ECO2_CHAINS))
	@rm -rf $(ECO2_CHECKS)/bad
	@python3 tests/cases/spares/eco2_logs.py flow/settings.tcl $(ECO2_CHANGES) $(ECO2_CHAINS) $(ECO2_CHECKS)/bad
	@passed=0; failed=0; \
	$(foreach case,unlogged still_free unshown unknown_line,$(call eco2_targets_case,$(case))) \
	echo "eco2-checks-selftest: check_targets, $$passed passed, $$failed failed"; \
	test $$passed -gt 0 -a $$failed -eq 0
	$(call checks_expect_failure,eco2-census,$(ECO2_CHECKS)/bad/census.log,$(call eco2_census_run,$(ECO2_CHECK_DEF),$(ECO2_CHECKS)/bad/census.rpt,$(ECO2_CHECKS)/bad/absent.rpt),$(ECO2_CHECKS)/bad/absent.expect)
	$(call checks_expect_failure,eco2-scan-shift,$(ECO2_CHECKS)/bad/chained.log,$(call eco2_chained,$(ECO2_CHANGES),$(ECO2_CHECKS)/bad/unchained.rpt),$(ECO2_CHECKS)/bad/unchained.expect)

endif
