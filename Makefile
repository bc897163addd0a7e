# RFI subtractor slice

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include tb/bench.mk
include tb/checks.mk
include signoff/signoff.mk

.PHONY: help ci signoff signoff-run own-checks

help:
	@echo "make ci        bench, mutants, flow through placement, equivalence, early sign-off, target checks"
	@echo "make bench     testbench runs on the RTL"
	@echo "make place     synthesis, floorplan, grid, scan and placement"
	@echo "make gds       the whole layout flow to the GDS"
	@echo "make signoff   the layout from this checkout to GDS, the sign-off run and the own checks"

# Run the landing checks
ci: bench signoff-ci xcheck-rtl place check-targets check-targets-selftest equiv signoff-early \
    layout-checks-selftest xcheck-selftest
	@echo "ci: all steps passed"

# Run the whole sign-off on the layout rebuilt from this checkout. The own
# checks run even when the sign-off run fails, and any failure fails the target.
SIGNOFF_OUT := $(BUILD)/signoff/rfi_slice
SIGNOFF_RECORD ?=

signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: sign-off run and own checks passed"; else echo "signoff: failures above"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

own-checks: layout-checks scan-shift xcheck check-targets scan-shift-selftest
