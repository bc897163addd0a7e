# Implementation flow through placement

FLOW_THREADS := $(THREADS)
DESIGN_TOP := rfi_slice
LANES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff

# Shared settings, the design's own figures and its pin list
FLOW_SETTINGS := flow/settings.tcl flow/designs/$(BLOCK).tcl
pin_list_of = $(shell awk '$$1 == "set" && $$2 == "pin_list" {print $$3}' flow/designs/$(1).tcl)
PIN_LIST := $(call pin_list_of,$(BLOCK))

# The flow configuration of the design gives the core period to the
# constraints. A configuration not yet written needs CORE_PERIOD on the
# command line, except for the pin list, which has no period.
grade_period = $(if $(wildcard $(1)),$(shell sed -n 's/^vars = { CORE_PERIOD = "\([0-9.]*\)" }$$/\1/p' $(1) | sort -u))
CORE_PERIOD := $(call grade_period,$(FLOW_CONFIG))
ifneq ($(words $(CORE_PERIOD)),1)
ifneq ($(filter-out pin-list pin-list-check,$(MAKECMDGOALS)),)
$(error $(FLOW_CONFIG) gives no single core period$(if $(wildcard $(FLOW_CONFIG)),, and is not written: give CORE_PERIOD))
endif
endif

# Kit views, read where they are installed
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_MASTER).lef
CELL_LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
WIRE_RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_MASTER).gds
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
CORNER_VIEWS := $(KIT_VIEWS) $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

export BLOCK FLOW_BUILD FLOW_THREADS DESIGN_TOP LANES RTL_FILES RTL_DEFINES FUNC_SDC SHIFT_SDC SDC_HELPER_DIR CORE_PERIOD
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW CELL_LIB_FAST SRAM_LIB_FAST WIRE_RC_FILE EXTRACTION_RULES

PICTURE_WIDTH := 1600
FINAL_PICTURE_WIDTH := 800

.PHONY: rules synth floorplan scan pdn place cts grt route finish eco gds flow-clean FORCE
.PHONY: rules-report rules-report-selftest clock-report clock-report-selftest current-density current-density-selftest
.PHONY: layout-checks layout-checks-selftest

rules: $(FLOW_BUILD)/rules/rules.tcl
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/finish.odb
eco: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.png
gds: $(FLOW_BUILD)/final.gds

# Record the content of each stage's inputs. A stamp is rewritten only
# when that content changes, so a stage reruns when what it reads changes
# and not when a file is only touched.
define input_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

$(FLOW_BUILD)/stamps/rules.sum: FORCE
	$(call input_stamp,flow/rules.tcl $(FLOW_SETTINGS) $(TECH_LEF) $(CELL_LEF))

$(FLOW_BUILD)/stamps/synth.sum: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard rtl/*.vh) $(FUNC_SDC) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) $(KIT_VIEWS),$(LANES) $(CORE_PERIOD) $(RTL_DEFINES))

$(FLOW_BUILD)/stamps/floorplan.sum: FORCE
	$(call input_stamp,flow/floorplan.tcl $(FLOW_SETTINGS) $(PIN_LIST) $(KIT_VIEWS))

$(FLOW_BUILD)/stamps/scan.sum: FORCE
	$(call input_stamp,flow/scan_insert.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/stamps/pdn.sum: FORCE
	$(call input_stamp,flow/pdn.tcl $(FLOW_SETTINGS))

$(FLOW_BUILD)/stamps/place.sum: FORCE
	$(call input_stamp,flow/place.tcl flow/cell_log.tcl flow/timing.tcl $(PNR_HOOKS) flow/spares.tcl flow/scan_stitch.tcl flow/tie_cells.tcl flow/load_trees.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(KIT_VIEWS),$(CORE_PERIOD))

$(FLOW_BUILD)/stamps/cts.sum: FORCE
	$(call input_stamp,flow/cts.tcl flow/cell_log.tcl flow/timing.tcl $(SHIFT_SDC) flow/clock_trunks.tcl $(PNR_HOOKS) $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(CORNER_VIEWS),$(CORE_PERIOD))

$(FLOW_BUILD)/stamps/grt.sum: FORCE
	$(call input_stamp,flow/grt.tcl flow/cell_log.tcl flow/timing.tcl $(SHIFT_SDC) flow/clock_trunks.tcl $(PNR_HOOKS) $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(CORNER_VIEWS),$(CORE_PERIOD))

$(FLOW_BUILD)/stamps/route.sum: FORCE
	$(call input_stamp,flow/route.tcl flow/timing.tcl $(SHIFT_SDC) flow/clock_trunks.tcl $(PNR_HOOKS) $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(CORNER_VIEWS),$(CORE_PERIOD))

$(FLOW_BUILD)/stamps/finish.sum: FORCE
	$(call input_stamp,flow/finish.tcl flow/timing.tcl $(SHIFT_SDC) $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(EXTRACTION_RULES) $(CORNER_VIEWS),$(CORE_PERIOD))

$(FLOW_BUILD)/stamps/eco.sum: FORCE
	$(call input_stamp,flow/eco.tcl flow/cell_log.tcl flow/timing.tcl flow/clock_trunks.tcl $(PNR_HOOKS) $(SHIFT_SDC) $(FLOW_SETTINGS) $(FUNC_SDC) $(WIRE_RC_FILE) $(EXTRACTION_RULES) $(CORNER_VIEWS) scripts/rules_report.py,$(CORE_PERIOD))

# Stages, each from the last one's database
$(FLOW_BUILD)/rules/rules.tcl: $(FLOW_BUILD)/stamps/rules.sum
	$(call pnr_run,flow/rules.tcl,rules)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.sum
	$(synth_run)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/rules/rules.tcl $(FLOW_BUILD)/stamps/floorplan.sum
	$(call pnr_run,flow/floorplan.tcl,floorplan)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/stamps/scan.sum
	$(call pnr_run,flow/scan_insert.tcl,scan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/stamps/pdn.sum
	$(call pnr_run,flow/pdn.tcl,pdn)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/reports/spare_sites.tcl $(FLOW_BUILD)/stamps/place.sum
	$(call pnr_run,flow/place.tcl,place)

# Sites and cell places of the spare groups, from the floorplan and its grid
$(FLOW_BUILD)/reports/spare_sites.tcl: $(FLOW_BUILD)/pdn.odb scripts/spare_sites.py $(FLOW_SETTINGS)
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@echo "flow: spare sites (log $(FLOW_BUILD)/logs/spare_sites.log)"
	@set -o pipefail; python3 scripts/spare_sites.py --def $(FLOW_BUILD)/pdn.def $(addprefix --settings ,$(FLOW_SETTINGS)) \
		--lef $(CELL_LEF) --lef $(SRAM_LEF) --out $@ 2>&1 | tee $(FLOW_BUILD)/logs/spare_sites.log

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/stamps/cts.sum
	$(call pnr_run,flow/cts.tcl,cts)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/stamps/grt.sum
	$(call pnr_run,flow/grt.tcl,grt)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/stamps/route.sum
	$(call pnr_run,flow/route.tcl,route)

$(FLOW_BUILD)/finish.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/stamps/finish.sum
	$(call pnr_run,flow/finish.tcl,finish)

# The ECO stage repairs the routed layout and gives the hand-off database,
# which the rules report then checks
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.odb $(FLOW_BUILD)/stamps/eco.sum
	$(call pnr_run,flow/eco.tcl,eco)
	$(call check_run,rules_report,$(call rules_report_run,$(FLOW_BUILD)/final.def,$(FLOW_BUILD)/rules/rules.tcl,flow/settings.tcl,$(FLOW_BUILD)/reports/rules_report.rpt))

# Layout with the kit's cells and SRAMs
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/gds.py $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS)
	@echo "flow: gds (KLayout, log $(FLOW_BUILD)/logs/gds.log)"
	@set -o pipefail; start=$$(date +%s); \
		python3 flow/gds.py --def $(FLOW_BUILD)/final.def --top $(DESIGN_TOP) --map $(LAYER_MAP) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --cells $(CELL_GDS) --cells $(SRAM_GDS) \
		--out $@ 2>&1 | tee $(FLOW_BUILD)/logs/gds.log; \
		echo "flow: gds took $$(( $$(date +%s) - start )) s"

# Write the design's pin list from another outline's, or check that the
# written one is still what the script gives
pin_list_run = python3 scripts/respace_pins.py --pins $(PIN_SOURCE) --from-design $(PIN_SOURCE_DESIGN) \
	--to-design flow/designs/$(BLOCK).tcl --lef-dir $(KIT_DIR)/sg13g2_sram/lef --out $(1)
pin_list_written = test -n "$(PIN_SOURCE)" || { echo "$@: FAIL $(PIN_LIST) of $(BLOCK) is written by no script"; exit 1; }

.PHONY: pin-list pin-list-check
pin-list:
	@$(pin_list_written)
	$(call pin_list_run,$(PIN_LIST))

pin-list-check:
	@$(pin_list_written)
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@$(call pin_list_run,$(FLOW_BUILD)/reports/pin_list.csv) > $(FLOW_BUILD)/logs/pin_list.log 2>&1 \
		|| { cat $(FLOW_BUILD)/logs/pin_list.log; exit 1; }
	@if cmp -s <(grep -v '^#' $(PIN_LIST)) <(grep -v '^#' $(FLOW_BUILD)/reports/pin_list.csv); then \
		echo "pin-list-check: $(PIN_LIST) is what scripts/respace_pins.py writes"; \
	else \
		echo "pin-list-check: FAIL $(PIN_LIST) differs from what scripts/respace_pins.py writes; run make pin-list"; \
		exit 1; fi

# Check every design's written pin list, and see the check fail on the
# derivative's list with two pins swapped
.PHONY: pin-lists-check pin-list-check-selftest
pin-lists-check:
	@$(MAKE) --no-print-directory pin-list-check BLOCK=rfi_slice_sram512

pin-list-check-selftest:
	@mkdir -p $(CHECK_DIR)
	@echo "pin-list-check: bad input, the derivative's pin list with its first two west pins swapped"
	@awk -F, '$$1 == "west" && ++west <= 2 {held[west] = $$0; if (west == 2) {print held[2]; print held[1]}; next} \
		{print}' $(call pin_list_of,rfi_slice_sram512) > $(CHECK_DIR)/pins_swapped.csv
	@if $(MAKE) --no-print-directory pin-list-check BLOCK=rfi_slice_sram512 PIN_LIST=$(CHECK_DIR)/pins_swapped.csv \
		> $(CHECK_DIR)/pins_swapped.log 2>&1; then echo "  FAIL pin-list-check passed a bad input"; exit 1; fi
	@grep -q "FAIL $(CHECK_DIR)/pins_swapped.csv differs" $(CHECK_DIR)/pins_swapped.log \
		&& echo "  PASS pin-list-check reported the swapped pins" \
		|| { cat $(CHECK_DIR)/pins_swapped.log; echo "  FAIL pin-list-check failed for another reason"; exit 1; }

# Reach of a spare cell, for the specification's spare field, at the
# flow's core period unless SPARE_REACH_PERIOD names another grade's
SPARE_REACH_PERIOD ?= $(CORE_PERIOD)
.PHONY: spare-reach
spare-reach: $(FLOW_BUILD)/final.def scripts/spare_reach.py
	python3 scripts/spare_reach.py --lib $(CELL_LIB_SLOW) --wire-rc $(WIRE_RC_FILE) --def $(FLOW_BUILD)/final.def \
		--settings flow/settings.tcl --period $(SPARE_REACH_PERIOD)

# Picture of the routed block
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/picture.tcl
	@echo "flow: drawing $@"
	@PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(FINAL_PICTURE_WIDTH) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FLOW_BUILD)/logs/final_picture.log 2>&1

# Netlists for the equivalence check, without the scan outputs
$(FLOW_BUILD)/synth_equiv.v: export EQUIV_STAGE := synth
$(FLOW_BUILD)/synth_equiv.v: $(FLOW_BUILD)/synth.v flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_synth)

$(FLOW_BUILD)/place_equiv.v: export EQUIV_STAGE := place
$(FLOW_BUILD)/place_equiv.v: $(FLOW_BUILD)/place.odb flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_place)

# Picture of the placed block
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	@echo "flow: drawing $@"
	@PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FLOW_BUILD)/logs/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/rules $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
		$(FLOW_BUILD)/stages $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.png \
		$(FLOW_BUILD)/*.gds $(FLOW_BUILD)/*.sdc

# Own layout checks, on the final layout unless told another
LAYOUT_DEF ?= $(FLOW_BUILD)/final.def
CHECK_DIR := $(BUILD)/back/checks
CLOCK_SKEW_LIMIT := 0.6
CLOCK_INSERTION_LIMIT := 2.7

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb ;

layout-checks: rules-report clock-report current-density
layout-checks-selftest: rules-report-selftest clock-report-selftest current-density-selftest

# Run one check that must fail on its bad input, with every line of the
# case's .expect file among its FAIL lines
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): bad input $(2)"
	@if $(3) > $(CHECK_DIR)/$(1)_bad.log 2>&1; then \
		echo "  FAIL $(1) passed a bad input"; exit 1; fi; \
	missing=0; \
	while IFS= read -r text; do \
		if grep -F "FAIL" $(CHECK_DIR)/$(1)_bad.log | grep -qF -- "$$text"; then \
			echo "  PASS $(1) reported '$$text'"; \
		else \
			echo "  FAIL $(1) did not report '$$text'"; missing=$$((missing + 1)); fi; \
	done < $(2:.def=.expect); \
	test $$missing -eq 0
endef

# Show a check's own lines and keep its whole log
define check_run
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@set -o pipefail; $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | awk '/^[a-z_]+: |^Error/ {print; fflush()}'
endef

rules_report_run = openroad -python -no_init -no_splash -exit scripts/rules_report.py \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --def $(1) --rules $(2) --settings $(3) --report $(4)

rules-report: $(LAYOUT_DEF) $(FLOW_BUILD)/rules/rules.tcl
	$(call check_run,rules_report,$(call rules_report_run,$(LAYOUT_DEF),$(FLOW_BUILD)/rules/rules.tcl,flow/settings.tcl,$(FLOW_BUILD)/reports/rules_report.rpt))

rules-report-selftest:
	$(call expect_failure,rules-report,tests/cases/rules_report/bad.def,$(call rules_report_run,tests/cases/rules_report/bad.def,tests/cases/rules_report/rules.tcl,tests/cases/rules_report/settings.tcl,$(CHECK_DIR)/rules_bad.rpt))
	$(call expect_failure,rules-report-gate,tests/cases/rules_report/gate.def,$(call rules_report_run,tests/cases/rules_report/gate.def,tests/cases/rules_report/rules.tcl,tests/cases/rules_report/settings.tcl,$(CHECK_DIR)/rules_gate.rpt))

clock_report_run = CLOCK_DEF=$(1) FUNC_SDC=$(2) CLOCK_REPORT=$(3) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	-exit scripts/clock_report.tcl

clock-report: $(LAYOUT_DEF)
	$(call check_run,clock_report,$(call clock_report_run,$(LAYOUT_DEF),$(FUNC_SDC),$(FLOW_BUILD)/reports/clock_report.rpt))

clock-report-selftest:
	$(call expect_failure,clock-report,tests/cases/clock_report/bad.def,$(call clock_report_run,tests/cases/clock_report/bad.def,tests/cases/clock_report/bad.sdc,$(CHECK_DIR)/clock_bad.rpt))

# Current density from the sign-off run's grid currents, which it writes
# but does not judge
IR_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(FLOW_CONFIG)))/ir
SUPPLY_CURRENTS = $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv

current_density_run = openroad -python -no_init -no_splash -exit scripts/current_density.py \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --def $(1) --currents $(2) --report $(3)

current-density: $(LAYOUT_DEF)
	$(call check_run,current_density,$(call current_density_run,$(LAYOUT_DEF),$(SUPPLY_CURRENTS),$(FLOW_BUILD)/reports/current_density.rpt))

current-density-selftest:
	$(call expect_failure,current-density,tests/cases/current_density/bad.def,$(call current_density_run,tests/cases/current_density/bad.def,tests/cases/current_density/VDD.current.csv,$(CHECK_DIR)/current_bad.rpt))
