# Synthesis with gatesyn

SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

define synth_run
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth ($(SYNTH_EXE), log $(FLOW_BUILD)/logs/synth.log)"
	@set -o pipefail; start=$$(date +%s); status=0; \
		$(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 \
		| tee $(FLOW_BUILD)/logs/synth.log | awk '/^synth: |^ERROR|FLOW-04[02]/ {print; fflush()}' || status=$$?; \
		echo "flow: synth took $$(( $$(date +%s) - start )) s, exit $$status"; \
		exit $$status
endef

# Cells of each unit from a synthesis that keeps every module, at each
# lane count. It serves the size record only; the flow's netlist stays flat.
UNITS_LANES ?= 6 7 8
UNITS_BUILD = $(BUILD)/units
UNITS_REPORTS = $(foreach lanes,$(UNITS_LANES),$(UNITS_BUILD)/lanes$(lanes)/reports/synth_units.rpt)

.PHONY: size-record

$(UNITS_BUILD)/lanes%/reports/synth_units.rpt: FORCE
	@mkdir -p $(UNITS_BUILD)/lanes$*
	@echo "units: LANES $* ($(SYNTH_EXE), log $(UNITS_BUILD)/lanes$*/synth_units.log)"
	@set -o pipefail; FLOW_BUILD=$(UNITS_BUILD)/lanes$* LANES=$* $(SYNTH_EXE) tools/synth_units.tcl 2>&1 \
		| tee $(UNITS_BUILD)/lanes$*/synth_units.log | awk '/^synth_units: |^ERROR|FLOW-04[02]/ {print; fflush()}'

# Print flip-flops and logic cells of each unit side by side
size-record: $(UNITS_REPORTS)
	@awk 'FNR == 1 { column++; lanes = FILENAME; sub(/.*lanes/, "", lanes); sub(/\/.*/, "", lanes); \
		        top = top sprintf("  %-27s", "LANES " lanes); heads = heads sprintf("  %5s %6s %6s %6s", "inst", "flops", "logic", "cells"); next } \
		{ if (!($$1 in seen)) { seen[$$1] = 1; order[++units] = $$1 } \
		  row[$$1, column] = sprintf("  %5d %6d %6d %6d", $$2, $$3, $$4, $$6) } \
		END { printf "size-record: %-14s%s\n", "", top; printf "size-record: %-14s%s\n", "unit", heads; \
		      for (u = 1; u <= units; u++) { line = sprintf("%-14s", order[u]); \
		          for (c = 1; c <= column; c++) line = line row[order[u], c]; \
		          print "size-record: " line } }' $(UNITS_REPORTS)
