# RFI subtractor slice

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4

# Pick the design: rfi_slice, or rfi_slice_sram512 on four 512x64 SRAMs
BLOCK ?= rfi_slice
ifeq ($(wildcard flow/designs/$(BLOCK).mk),)
$(error BLOCK $(BLOCK) has no flow/designs/$(BLOCK).mk)
endif
include flow/designs/$(BLOCK).mk

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/census.mk
include formal/formal.mk
include tb/bench.mk
include tb/checks.mk
include tb/mutants.mk
include signoff/signoff.mk

.PHONY: help ci signoff signoff-run own-checks doc-picture doc-unit-map

help:
	@echo "make ci        bench, mutants, flow through placement, equivalence, early sign-off, target checks"
	@echo "make bench     testbench runs on the RTL"
	@echo "make place     synthesis, floorplan, grid, scan and placement"
	@echo "make gds       the whole layout flow to the GDS"
	@echo "make views     the block's views for the chip from the routed layout"
	@echo "make signoff   the layout from this checkout, its sign-off run, own checks and views"
	@echo "BLOCK=rfi_slice_sram512 on any of these builds the derivative on four 512x64 SRAMs"

# Run the landing checks
ci: bench bench-alpha bench-control bench-control-selftest bench-cases-check signoff-ci hand-mutants xcheck-rtl place \
    check-targets check-targets-selftest equiv signoff-early layout-checks-selftest xcheck-selftest views-check-selftest \
    views-compare-selftest views-lib-summary-selftest reciprocal-sweep reciprocal-sweep-selftest proofs proofs-selftest census-selftest \
    unit-map-selftest eco-steps-check eco-steps-check-selftest power-classes-selftest repair-causes-selftest \
    pin-lists-check pin-list-check-selftest
	@echo "ci: all steps passed"

# Rebuild the routed layout from this checkout, sign it off under each
# speed grade's configuration, run the own checks on it, and build its
# views and hold them to release 1.6's. Every step runs even when one
# before it fails, and any failure fails the target.
SIGNOFF_RECORD ?=

signoff: gds
	@status=0; mkdir -p $(BUILD)/signoff; \
	for config in $(SIGNOFF_GRADES); do \
		name=$$(basename $$config .toml); \
		echo "signoff: sign-off run of $$name, log in $(BUILD)/signoff/$$name.log"; \
		$(MAKE) --no-print-directory signoff-run SIGNOFF_RUN_CONFIG=$$config > $(BUILD)/signoff/$$name.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(BUILD)/signoff/$$name.log; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: sign-off runs, own checks and views passed"; else echo "signoff: failures above"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_RUN_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_RUN_CONFIG)))

own-checks: layout-checks scan-shift xcheck check-targets scan-shift-selftest

# Draw the README's layout picture from the routed design
doc-picture: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/doc_picture.log 2>&1

# Draw the specification's picture of the unit groups from the first placement
doc-unit-map: $(FLOW_BUILD)/place.def scripts/unit_map.py
	$(call check_run,unit_map,$(call unit_map_run,$(FLOW_BUILD)/place.def,$(FLOW_BUILD)/reports/place_unit_map.rpt,doc/unit_map.png))
