# Cells of a layout by kind

CENSUS_DEF ?= $(FLOW_BUILD)/place.def
CENSUS_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CENSUS_DEF)))_census.rpt

.PHONY: census census-selftest

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb ;

census_run = CENSUS_DEF=$(1) CENSUS_REPORT=$(2) $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) \
	scripts/cell_census.tcl

census: $(CENSUS_DEF)
	$(call check_run,census,$(call census_run,$(CENSUS_DEF),$(CENSUS_REPORT)))

census-selftest:
	$(call expect_failure,census,tests/cases/cell_census/bad.def,$(call census_run,tests/cases/cell_census/bad.def,$(CHECK_DIR)/census_bad.rpt))

# Causes of the back end's cells: the least fanout buffers of the
# synthesized netlist, the repair buffers of a layout by the tree they
# serve, and the hold cells by the pin that they delay
CAUSES_DEF ?= $(FLOW_BUILD)/final.def
CAUSES_NETLIST ?= $(FLOW_BUILD)/synth.v
CAUSES_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CAUSES_DEF)))_causes.rpt
FANOUT_REPORT ?= $(FLOW_BUILD)/reports/$(basename $(notdir $(CAUSES_NETLIST)))_fanout.rpt

.PHONY: repair-causes fanout-floor

repair-causes: $(CAUSES_DEF)
	$(call check_run,repair_causes,CAUSES_DEF=$(CAUSES_DEF) CAUSES_REPORT=$(CAUSES_REPORT) \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/repair_causes.tcl)

fanout-floor: $(CAUSES_NETLIST)
	$(call check_run,fanout_floor,CAUSES_NETLIST=$(CAUSES_NETLIST) CAUSES_REPORT=$(FANOUT_REPORT) \
		$(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/fanout_floor.tcl)
