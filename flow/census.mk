# Cells of a layout by kind

CENSUS_DEF ?= $(FLOW_BUILD)/place.def
CENSUS_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CENSUS_DEF)))_census.rpt

.PHONY: census census-selftest

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb ;

census_run = CENSUS_DEF=$(1) CENSUS_REPORT=$(2) $(if $(3),CENSUS_CHANGES=$(3)) $(PNR_EXE) -exit -no_splash \
	-threads $(FLOW_THREADS) scripts/cell_census.tcl

census: $(CENSUS_DEF)
	$(call check_run,census,$(call census_run,$(CENSUS_DEF),$(CENSUS_REPORT)))

# The second case is the placed layout with one spare group removed, the
# third that layout with one spare in use and a change log that names a
# spare beyond the field. The same layout with its own log must pass.
CENSUS_CHANGES_DIR := $(CHECK_DIR)/census_changes

census-selftest: $(FLOW_BUILD)/place.def
	$(call expect_failure,census,tests/cases/cell_census/bad.def,$(call census_run,tests/cases/cell_census/bad.def,$(CHECK_DIR)/census_bad.rpt))
	@mkdir -p $(CHECK_DIR)
	@python3 tests/cases/spares/drop_group.py $(FLOW_SETTINGS) $(FLOW_BUILD)/place.def $(CHECK_DIR)/census_missing_group.def
	@cp $(SPARE_CASES)/census.expect $(CHECK_DIR)/census_missing_group.expect
	$(call expect_failure,census-spares,$(CHECK_DIR)/census_missing_group.def,$(call census_run,$(CHECK_DIR)/census_missing_group.def,$(CHECK_DIR)/census_missing_group.rpt))
	@python3 tests/cases/spares/change_logs.py $(FLOW_SETTINGS) $(FLOW_BUILD)/place.def $(CENSUS_CHANGES_DIR)
	@echo "census-changes: good input $(CENSUS_CHANGES_DIR)/changed.def with its change log"
	@$(call census_run,$(CENSUS_CHANGES_DIR)/changed.def,$(CENSUS_CHANGES_DIR)/census.rpt,$(CENSUS_CHANGES_DIR)/good.rpt) \
		> $(CENSUS_CHANGES_DIR)/census.log 2>&1 || { grep '^census:' $(CENSUS_CHANGES_DIR)/census.log; \
		echo "  FAIL census-changes failed the layout with its own change log"; exit 1; }
	@grep -q '^used spare cells by group' $(CENSUS_CHANGES_DIR)/census.rpt \
		&& echo "  PASS census-changes lists the used spare apart" \
		|| { echo "  FAIL census-changes lists no used spare"; exit 1; }
	@cp $(CENSUS_CHANGES_DIR)/changed.def $(CENSUS_CHANGES_DIR)/absent.def
	$(call expect_failure,census-changes,$(CENSUS_CHANGES_DIR)/absent.def,$(call census_run,$(CENSUS_CHANGES_DIR)/absent.def,$(CENSUS_CHANGES_DIR)/absent_census.rpt,$(CENSUS_CHANGES_DIR)/absent.rpt))

# Causes of the back end's cells: the least fanout buffers of the
# synthesized netlist, the repair buffers of a layout by the tree they
# serve, and the hold cells by the pin that they delay
CAUSES_DEF ?= $(FLOW_BUILD)/final.def
CAUSES_NETLIST ?= $(FLOW_BUILD)/synth.v
CAUSES_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CAUSES_DEF)))_causes.rpt
CAUSES_LOGS ?= $(wildcard $(addprefix $(FLOW_BUILD)/reports/,$(addsuffix _new_cells.txt,place cts grt eco)))
FANOUT_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CAUSES_NETLIST)))_fanout.rpt

.PHONY: repair-causes fanout-floor

repair-causes: $(CAUSES_DEF)
	$(call check_run,repair_causes,CAUSES_DEF=$(CAUSES_DEF) CAUSES_REPORT=$(CAUSES_REPORT) CAUSES_LOGS="$(CAUSES_LOGS)" \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/repair_causes.tcl)

fanout-floor: $(CAUSES_NETLIST)
	$(call check_run,fanout_floor,CAUSES_NETLIST=$(CAUSES_NETLIST) CAUSES_REPORT=$(FANOUT_REPORT) \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/fanout_floor.tcl)

# Unit groups of a layout over the floorplan: where each group is placed
# and how full each part of the core is. Give UNIT_MAP_GRID="COLUMNS ROWS"
# for a plain grid instead of the regions between the SRAMs.
UNIT_MAP_DEF ?= $(FLOW_BUILD)/place.def
UNIT_MAP_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(UNIT_MAP_DEF)))_unit_map.rpt
UNIT_MAP_PICTURE ?= $(UNIT_MAP_REPORT:.rpt=.png)
UNIT_MAP_GRID ?=

.PHONY: unit-map unit-map-selftest

unit_map_run = openroad -python -no_init -no_splash -exit scripts/unit_map.py \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --def $(1) --report $(2) --picture $(3) \
	$(if $(UNIT_MAP_GRID),--grid $(UNIT_MAP_GRID))

unit-map: $(UNIT_MAP_DEF)
	$(call check_run,unit_map,$(call unit_map_run,$(UNIT_MAP_DEF),$(UNIT_MAP_REPORT),$(UNIT_MAP_PICTURE)))

unit-map-selftest:
	$(call expect_failure,unit-map,tests/cases/unit_map/bad.def,$(call unit_map_run,tests/cases/unit_map/bad.def,$(CHECK_DIR)/unit_map_bad.rpt,$(CHECK_DIR)/unit_map_bad.png))

# Power at the workload by class of cell, from the sign-off run's power of
# each instance and the census's kind of each cell
POWER_RUN ?= $(BUILD)/signoff/$(basename $(notdir $(FLOW_CONFIG)))
POWER_DEF ?= $(FLOW_BUILD)/final.def
POWER_REPORT ?= $(FLOW_BUILD)/reports/power_classes.rpt
POWER_CLASSES_LIST ?= $(FLOW_BUILD)/reports/power_classes_kinds.txt

.PHONY: power-classes power-classes-selftest

power_classes_run = python3 scripts/power_classes.py --instances $(1) --classes $(2) --total-mw $(3) --report $(4)

power-classes: $(POWER_DEF)
	@test -f $(POWER_RUN)/report.json || { echo "power: FAIL no sign-off run in $(POWER_RUN)"; exit 1; }
	$(call check_run,census,CENSUS_CLASSES=$(POWER_CLASSES_LIST) $(call census_run,$(POWER_DEF),$(POWER_REPORT:.rpt=_census.rpt)))
	@total=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(POWER_RUN)/report.json) || \
		{ echo "power: FAIL no power figure in $(POWER_RUN)/report.json"; exit 1; }; \
	$(call power_classes_run,$(POWER_RUN)/power/instances.tsv,$(POWER_CLASSES_LIST),$$total,$(POWER_REPORT))

# The bad case's instances lack one cell of its census, and its total is
# not the sum of its cells
power-classes-selftest:
	@mkdir -p $(CHECK_DIR)
	@echo "power-classes: bad input tests/cases/power_classes"
	@if $(call power_classes_run,tests/cases/power_classes/instances.tsv,tests/cases/power_classes/kinds.txt,9.0,$(CHECK_DIR)/power_bad.rpt) \
		> $(CHECK_DIR)/power_bad.log 2>&1; then echo "  FAIL power-classes passed a bad input"; exit 1; fi; \
	missing=0; \
	while IFS= read -r text; do \
		if grep -F "FAIL" $(CHECK_DIR)/power_bad.log | grep -qF -- "$$text"; then echo "  PASS power-classes reported '$$text'"; \
		else echo "  FAIL power-classes did not report '$$text'"; missing=$$((missing + 1)); fi; \
	done < tests/cases/power_classes/bad.expect; \
	test $$missing -eq 0

# The placed layout with an empty step log: no repair cell has a cause
.PHONY: repair-causes-selftest
repair-causes-selftest: $(FLOW_BUILD)/place.def
	@mkdir -p $(CHECK_DIR)
	@: > $(CHECK_DIR)/causes_empty_log.txt
	@echo "repair-causes: bad input, $(FLOW_BUILD)/place.def with an empty step log"
	@if CAUSES_DEF=$(FLOW_BUILD)/place.def CAUSES_REPORT=$(CHECK_DIR)/causes_bad.rpt CAUSES_LOGS=$(CHECK_DIR)/causes_empty_log.txt \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/repair_causes.tcl > $(CHECK_DIR)/causes_bad.log 2>&1; then \
		echo "  FAIL repair-causes passed a bad input"; exit 1; fi; \
	grep -q "FAIL .* repair cells that no step log names" $(CHECK_DIR)/causes_bad.log \
		&& echo "  PASS repair-causes reported repair cells that no step log names" \
		|| { tail -5 $(CHECK_DIR)/causes_bad.log; echo "  FAIL repair-causes did not report the unlogged cells"; exit 1; }

# Setup paths of a layout at the flow's core period that fail, or fall
# below PATHS_SLACK_NS, by start unit, end unit and cause, on the parasitics of a sign-off run. The
# Liberty is the one that sign-off reads, the flow platform's copy of the
# kit's views, whose revision differs from the kit's own.
PATHS_RUN ?= $(BUILD)/signoff/$(basename $(notdir $(FLOW_CONFIG)))
PATHS_DEF ?= $(FLOW_BUILD)/final.def
PATHS_REPORT ?= $(FLOW_BUILD)/reports/path_groups.tsv
PATHS_SLACK_NS ?= 0
PATHS_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

.PHONY: path-groups

path-groups: $(PATHS_DEF)
	@test -f $(PATHS_RUN)/parasitics/slow_1p08V_125C.spef || { echo "path_groups: FAIL no parasitics in $(PATHS_RUN)"; exit 1; }
	@mkdir -p $(dir $(PATHS_REPORT))
	$(call check_run,path_groups,PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_RUN)/parasitics/slow_1p08V_125C.spef \
		PATHS_REPORT=$(PATHS_REPORT) PATHS_SLACK_NS=$(PATHS_SLACK_NS) PATHS_LIBS="$(PATHS_LIBS)" $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) \
		scripts/path_groups.tcl)
