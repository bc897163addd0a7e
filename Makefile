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

.PHONY: help ci signoff signoff-all signoff-runs signoff-run signoff-checks own-checks doc-picture doc-unit-map

help:
	@echo "make ci          the base's source checks beside the derivative's, with its flow through placement"
	@echo "make bench       testbench runs on the RTL"
	@echo "make place       synthesis, floorplan, grid, scan and placement"
	@echo "make gds         the whole layout flow to the GDS"
	@echo "make views       the block's views for the chip from the routed layout"
	@echo "make signoff     the layout from this checkout, its sign-off runs, own checks and views"
	@echo "make signoff-all both designs' layouts and sign-off runs side by side, with their own checks and views"
	@echo "BLOCK=rfi_slice_sram512 on any of these builds the derivative on four 512x64 SRAMs"

# Landing checks in two lanes that run side by side. The base's lane runs
# its source checks. The derivative's lane runs its source checks, then
# its flow through placement, the checks of the placed layout and the
# self-tests that read a layout, since CI places only the derivative. The
# base's layout is checked by make signoff.
CI_BASE := bench bench-alpha bench-control bench-control-selftest bench-cases-check signoff-ci hand-mutants \
	xcheck-rtl xcheck-selftest reciprocal-sweep reciprocal-sweep-selftest proofs proofs-selftest \
	port-schedule port-schedule-selftest views-compare-selftest views-lib-summary-selftest \
	eco-steps-check eco-steps-check-selftest power-classes-selftest
CI_DERIVATIVE := place signoff-ci bench xcheck-rtl bench-schedule-cover bench-schedule-cover-selftest \
	signoff-early check-targets check-targets-selftest equiv unit-map unit-map-selftest census-selftest \
	repair-causes-selftest layout-checks-selftest views-check-selftest views-pin-order-selftest \
	pin-lists-check pin-list-check-selftest
CI_LOG := $(BUILD)/ci/derivative.log

ci:
	@mkdir -p $(dir $(CI_LOG)); start=$$(date +%s); \
	echo "ci: the derivative's lane runs beside the base's, log in $(CI_LOG)"; \
	$(MAKE) --no-print-directory BLOCK=rfi_slice_sram512 $(CI_DERIVATIVE) > $(CI_LOG) 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory BLOCK=rfi_slice $(CI_BASE) && base=passed || base=failed; \
	echo "ci: the base's lane $$base after $$(( $$(date +%s) - start )) s"; \
	wait $$lane && derivative=passed || derivative=failed; \
	echo "ci: the derivative's lane $$derivative after $$(( $$(date +%s) - start )) s, its log follows"; \
	cat $(CI_LOG); \
	echo "ci: the derivative's lane $$derivative, the base's lane $$base"; \
	[ $$base = passed ] && [ $$derivative = passed ] && echo "ci: all steps passed"

# Rebuild the routed layout from this checkout, sign it off under each
# speed grade's configuration, run the own checks on it, and build its
# views and hold them to release 1.7's. Every step runs even when one
# before it fails, and any failure fails the target.
SIGNOFF_RECORD ?=

signoff: gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: sign-off runs, own checks and views of $(BLOCK) passed"; \
	else echo "signoff: failures above"; fi; \
	exit $$status

# Run the sign-off of every speed grade side by side, each in its own
# folder, and show the verdicts
signoff-runs:
	@declare -A job; status=0; mkdir -p $(BUILD)/signoff; \
	for config in $(SIGNOFF_GRADES); do \
		name=$$(basename $$config .toml); \
		echo "signoff: sign-off run of $$name, log in $(BUILD)/signoff/$$name.log"; \
		$(MAKE) --no-print-directory signoff-run SIGNOFF_RUN_CONFIG=$$config > $(BUILD)/signoff/$$name.log 2>&1 & \
		job[$$name]=$$!; \
	done; \
	for config in $(SIGNOFF_GRADES); do \
		name=$$(basename $$config .toml); \
		wait $${job[$$name]} || status=1; \
		grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(BUILD)/signoff/$$name.log || echo "signoff: FAIL $$name gave no verdict"; \
	done; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_RUN_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) -D flow_build=$(FLOW_BUILD) \
		--out $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_RUN_CONFIG)))

# Own checks and views of the signed-off layout, with the checks of its
# placement that CI runs on the derivative alone. The base's views are
# held to release 1.7's checksums, the derivative's to its pin order.
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks equiv signoff-early || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(if $(filter rfi_slice,$(BLOCK)),$(MAKE) --no-print-directory views-compare || status=1;) \
	exit $$status

own-checks: layout-checks scan-shift xcheck check-targets scan-shift-selftest

# Sign off every design: both layouts side by side, then the sign-off runs
# of all speed grades side by side, then each design's own checks and
# views. Each job keeps its log in $(BUILD)/signoff, shown when its step
# ends. A failed layout stops the target, and after that every step runs.
SIGNOFF_DESIGNS := rfi_slice rfi_slice_sram512

define side_by_side
	@declare -A job; status=0; mkdir -p $(BUILD)/signoff; \
	for design in $(SIGNOFF_DESIGNS); do \
		echo "signoff-all: $(1) of $$design, log in $(BUILD)/signoff/$(1)_$$design.log"; \
		$(MAKE) --no-print-directory $(1) BLOCK=$$design > $(BUILD)/signoff/$(1)_$$design.log 2>&1 & job[$$design]=$$!; \
	done; \
	for design in $(SIGNOFF_DESIGNS); do \
		wait $${job[$$design]} && result=passed || { result=failed; status=1; }; \
		echo "signoff-all: $(1) of $$design $$result, its log follows"; \
		cat $(BUILD)/signoff/$(1)_$$design.log; \
	done; \
	exit $$status
endef

signoff-all:
	$(call side_by_side,gds)
	@status=0; \
	$(MAKE) --no-print-directory signoff-all-runs || status=1; \
	$(MAKE) --no-print-directory signoff-all-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-all: sign-off runs, own checks and views of $(SIGNOFF_DESIGNS) passed"; \
	else echo "signoff-all: failures above"; fi; \
	exit $$status

.PHONY: signoff-all-runs signoff-all-checks
signoff-all-runs:
	$(call side_by_side,signoff-runs)

signoff-all-checks:
	$(call side_by_side,signoff-checks)

# Draw the README's layout picture from the routed design
doc-picture: $(FLOW_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(DOC_PICTURE) PICTURE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/doc_picture.log 2>&1

# Draw the specification's picture of the unit groups from the first placement
doc-unit-map: $(FLOW_BUILD)/place.def scripts/unit_map.py
	$(call check_run,unit_map,$(call unit_map_run,$(FLOW_BUILD)/place.def,$(FLOW_BUILD)/reports/place_unit_map.rpt,doc/unit_map.png))
