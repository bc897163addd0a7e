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
