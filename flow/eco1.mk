# First functional ECO on the routed release 1.2: the FLOORED counter
#
# The frozen design builds as before in $(FLOW_BUILD). The ECO patches a
# copy of the sources, synthesizes it with the frozen settings and edits
# the routed database of the frozen design. Its targets set FLOW_BUILD
# for themselves only, so that the frozen design's stages, when make
# builds them on the way, still run in their own folder.

FLOW_BASE := $(FLOW_BUILD)
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_PATCHES := eco/rtl.patch eco/test.patch
ECO1_CASES := $(sort $(wildcard eco/tests/cases/*.hex))
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_COPIED = $(RTL_FILES) $(wildcard rtl/*.vh) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	$(wildcard tests/cases/*.hex) tests/cases/README.rst design.json
ECO1_CONFIG := signoff/rfi_slice_eco1.toml
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/rfi_slice_eco1
ECO1_CHECKS := $(BUILD)/eco1/checks

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-signoff-ci eco1-signoff-run eco1-own-checks eco1-layout-checks
.PHONY: eco1-views eco1-cases eco1-doc-picture eco1-xcheck eco1-paths

eco1-src: $(ECO1_BUILD)/design.json
eco1-synth: $(ECO1_FLOW)/synth.v
eco1: $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.png
eco1-gds: $(ECO1_FLOW)/final.gds

# Copy the sources and apply the patches
$(ECO1_BUILD)/stamps/src.sum: FORCE
	$(call input_stamp,$(ECO1_COPIED) $(ECO1_PATCHES) $(ECO1_CASES) scripts/eco_design.py)

$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/stamps/src.sum
	@echo "eco1: patched copy of the sources in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch -s -p1 -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
		echo "eco1: applied $$patch"; done
	$(if $(ECO1_CASES),@cp $(ECO1_CASES) $(ECO1_SRC)/tests/cases/)
	@python3 scripts/eco_design.py $(ECO1_SRC) $@

# Synthesize the patched RTL with the frozen settings, its operators built
# as the frozen design's synthesis built them
$(ECO1_FLOW)/stamps/synth.sum: $(ECO1_BUILD)/design.json $(FLOW_BASE)/synth.v FORCE
	$(call input_stamp,$(ECO1_RTL) $(wildcard rtl/*.vh) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl $(KIT_VIEWS) \
		$(FLOW_BASE)/reports/synth_choices.rpt,$(LANES))

$(ECO1_FLOW)/synth.v: private export FLOW_BUILD := $(ECO1_FLOW)
$(ECO1_FLOW)/synth.v: private export RTL_FILES := $(ECO1_RTL)
$(ECO1_FLOW)/synth.v: private export SYNTH_LIKE := $(FLOW_BASE)/reports/synth_choices.rpt
$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/stamps/synth.sum
	$(synth_run)

# Edit the routed database of the frozen design
$(ECO1_FLOW)/stamps/eco.sum: FORCE
	$(call input_stamp,$(FLOW_BASE)/final.def $(ECO1_FLOW)/synth.v $(FLOW_BASE)/reports/scan_chains.rpt \
		flow/eco1.tcl scripts/eco_cones.py flow/timing.tcl flow/clock_trunks.tcl $(PNR_HOOKS) $(SHIFT_SDC) \
		flow/settings.tcl $(FUNC_SDC) $(WIRE_RC_FILE) $(EXTRACTION_RULES) $(CORNER_VIEWS) scripts/rules_report.py)

$(ECO1_FLOW)/final.odb: private export FLOW_BUILD := $(ECO1_FLOW)
$(ECO1_FLOW)/final.odb: private export ECO_BASE := $(FLOW_BASE)
$(ECO1_FLOW)/final.odb: $(FLOW_BASE)/final.odb $(ECO1_FLOW)/synth.v $(ECO1_FLOW)/stamps/eco.sum
	@rm -rf $(ECO1_FLOW)/rules
	@cp -r $(FLOW_BASE)/rules $(ECO1_FLOW)/rules
	@mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/logs
	@set -o pipefail; python3 scripts/eco_cones.py --base $(FLOW_BASE)/final.v --patched $(ECO1_FLOW)/synth.v \
		--lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --out $(ECO1_FLOW)/reports/eco1_cones.tcl \
		| tee $(ECO1_FLOW)/logs/eco1_cones.log
	$(call pnr_run,flow/eco1.tcl,eco1)
	$(call check_run,rules_report,$(call rules_report_run,$(ECO1_FLOW)/final.def,$(ECO1_FLOW)/rules/rules.tcl,flow/settings.tcl,$(ECO1_FLOW)/reports/rules_report.rpt))

$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v: $(ECO1_FLOW)/final.odb ;

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb flow/gds.py $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS)
	@echo "eco1: gds (KLayout, log $(ECO1_FLOW)/logs/gds.log)"
	@set -o pipefail; start=$$(date +%s); \
		python3 flow/gds.py --def $(ECO1_FLOW)/final.def --top $(DESIGN_TOP) --map $(LAYER_MAP) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --cells $(CELL_GDS) --cells $(SRAM_GDS) \
		--out $@ 2>&1 | tee $(ECO1_FLOW)/logs/gds.log; \
		echo "eco1: gds took $$(( $$(date +%s) - start )) s"

$(ECO1_FLOW)/final.png: $(ECO1_FLOW)/final.odb flow/picture.tcl
	@echo "eco1: drawing $@"
	@PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(FINAL_PICTURE_WIDTH) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO1_FLOW)/logs/final_picture.log 2>&1

# Regenerate the cases that the test patch and eco/tests/cases hold, with
# the patched model in a scratch copy, and hold them to the committed ones
eco1-cases: $(ECO1_BUILD)/design.json
	@rm -rf $(ECO1_BUILD)/cases && cp -r $(ECO1_SRC) $(ECO1_BUILD)/cases
	@cd $(ECO1_BUILD)/cases && python3 model/gen_cases.py floor registers > ../cases.log 2>&1 \
		|| { cat ../cases.log; exit 1; }
	@for case in floor registers; do \
		if cmp -s $(ECO1_BUILD)/cases/tests/cases/$$case.hex $(ECO1_SRC)/tests/cases/$$case.hex; then \
			echo "eco1-cases: $$case.hex as the patched model writes it"; \
		else echo "eco1-cases: FAIL $$case.hex differs from what the patched model writes"; exit 1; fi; done

# Lock, design and bench of the patched copy, for the landing checks
eco1-signoff-ci: $(ECO1_BUILD)/design.json
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco1_ci

eco1-signoff-run: $(ECO1_FLOW)/final.gds
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO1_SIGNOFF_OUT)

# Own checks on the ECO layout. The rules report runs with the ECO stage.
ECO1_IR := $(ECO1_SIGNOFF_OUT)/ir

eco1-layout-checks: private export FLOW_BUILD := $(ECO1_FLOW)
eco1-layout-checks: $(ECO1_FLOW)/final.def
	$(call check_run,rules_report,$(call rules_report_run,$(ECO1_FLOW)/final.def,$(ECO1_FLOW)/rules/rules.tcl,flow/settings.tcl,$(ECO1_FLOW)/reports/rules_report.rpt))
	$(call check_run,clock_report,$(call clock_report_run,$(ECO1_FLOW)/final.def,$(FUNC_SDC),$(ECO1_FLOW)/reports/clock_report.rpt))
	$(call check_run,current_density,$(call current_density_run,$(ECO1_FLOW)/final.def,$(ECO1_IR)/VDD.current.csv $(ECO1_IR)/VSS.current.csv,$(ECO1_FLOW)/reports/current_density.rpt))

# Unknown outputs after reset, with the patched copy's four-state bench,
# which reads 0x040 as FLOORED, on the patched RTL and the ECO netlist
$(ECO1_CHECKS)/xcheck_rtl.f: $(ECO1_BUILD)/design.json
	@mkdir -p $(@D)
	@echo $(ECO1_SRC)/tb/xcheck_tb.sv $(ECO1_RTL) $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

$(ECO1_CHECKS)/xcheck_netlist.f: $(ECO1_BUILD)/design.json
	@mkdir -p $(@D)
	@echo $(ECO1_SRC)/tb/xcheck_tb.sv $(ECO1_CHECKS)/xcheck/netlist.v $(CHECKS_LIBRARIES) | tr ' ' '\n' > $@

eco1-xcheck: $(ECO1_CHECKS)/xcheck_rtl.f $(ECO1_CHECKS)/xcheck_netlist.f $(ECO1_FLOW)/final.v
	$(call checks_run,xcheck,$(ECO1_CHECKS)/xcheck/rtl.log,$(call checks_sim,$(ECO1_CHECKS)/xcheck_rtl.f,xcheck_tb,),XCHECK PASS)
	$(call checks_snapshot,$(ECO1_FLOW)/final.v,$(ECO1_FLOW)/reports/scan_chains.rpt,xcheck,$(ECO1_CHECKS)/xcheck)
	$(call checks_run,xcheck,$(ECO1_CHECKS)/xcheck/netlist.log,$(call checks_sim,$(ECO1_CHECKS)/xcheck_netlist.f,xcheck_tb,$(CHECKS_SIM_NETLIST) +flush=$$($(call checks_longest,$(ECO1_CHECKS)/xcheck/scan_chains.rpt))),XCHECK PASS)

eco1-own-checks: $(ECO1_FLOW)/final.def $(ECO1_BUILD)/design.json
	@status=0; \
	$(MAKE) --no-print-directory eco1-layout-checks || status=1; \
	$(MAKE) --no-print-directory equiv-eco1-layout || status=1; \
	$(MAKE) --no-print-directory scan-shift CHECKS_DIR=$(ECO1_CHECKS) SCAN_NETLIST=$(ECO1_FLOW)/final.v \
		SCAN_REPORT=$(ECO1_FLOW)/reports/scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory eco1-xcheck || status=1; \
	python3 scripts/check_targets.py --routed --pending signoff/pending $(ECO1_FLOW)/final.def $(FLOW_SETTINGS) || status=1; \
	exit $$status

# Views for the chip from the ECO database. The abstract and the pin list
# must equal those of release 1.2, since the chip keeps them.
eco1-views: $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO1_FLOW)
	@$(MAKE) --no-print-directory $(FLOW_BASE)/views/rfi_slice.lef
	@for view in rfi_slice.lef rfi_slice_pins.csv; do \
		if cmp -s $(FLOW_BASE)/views/$$view $(ECO1_FLOW)/views/$$view; then \
			echo "eco1-views: $$view equals release 1.2's"; \
		else echo "eco1-views: FAIL $$view differs from release 1.2's"; exit 1; fi; done

# Netlists of the ECO for the equivalence check, without the scan outputs
$(ECO1_FLOW)/synth_equiv.v: private export FLOW_BUILD := $(ECO1_FLOW)
$(ECO1_FLOW)/synth_equiv.v: private export EQUIV_STAGE := synth
$(ECO1_FLOW)/synth_equiv.v: $(ECO1_FLOW)/synth.v flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_synth)

$(ECO1_FLOW)/final_equiv.v: private export FLOW_BUILD := $(ECO1_FLOW)
$(ECO1_FLOW)/final_equiv.v: private export EQUIV_STAGE := final
$(ECO1_FLOW)/final_equiv.v: $(ECO1_FLOW)/final.odb flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_final)

# Draw the README's layout picture from the ECO database
eco1-doc-picture: $(ECO1_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO1_FLOW)/logs/doc_picture.log 2>&1

# Worst paths into, out of and behind the ECO's new logic, each scene
eco1-paths: private export FLOW_BUILD := $(ECO1_FLOW)
eco1-paths: private export ECO_PATHS_REPORT := $(ECO1_FLOW)/reports/eco1_paths.rpt
eco1-paths: $(ECO1_FLOW)/final.odb
	$(call pnr_run,scripts/eco_paths.tcl,eco1_paths)

# The locked registers case on the patched design. It reads 0x040 as
# unmapped and expects ERROR, which FLOORED now answers, so it must fail
# at that read and nowhere else.
ECO1_BENCH := $(ECO1_BUILD)/bench

.PHONY: eco1-locked-registers

$(ECO1_BENCH)/obj/Vrfi_slice_tb: $(ECO1_BUILD)/design.json
	@mkdir -p $(ECO1_BENCH)
	$(BENCH_VERILATOR) --top-module rfi_slice_tb -Mdir $(ECO1_BENCH)/obj \
	  $(ECO1_SRC)/tb/rfi_slice_tb.sv $(ECO1_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) > $(ECO1_BENCH)/build.log 2>&1 \
	  || { tail -n 30 $(ECO1_BENCH)/build.log; exit 1; }

eco1-locked-registers: $(ECO1_BENCH)/obj/Vrfi_slice_tb tests/cases/registers.hex eco/tests/cases/locked_registers.expect
	@$(ECO1_BENCH)/obj/Vrfi_slice_tb +test=registers +cases=tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO1_BENCH)/locked_registers.log 2>&1 || true
	@grep -e '^MISMATCH' -e '^BENCH ' $(ECO1_BENCH)/locked_registers.log > $(ECO1_BENCH)/locked_registers.seen || true
	@if cmp -s $(ECO1_BENCH)/locked_registers.seen eco/tests/cases/locked_registers.expect; then \
	  echo "eco1-locked-registers: the locked case fails at the read of 0x040 alone, as expected"; \
	else \
	  echo "eco1-locked-registers: FAIL, the locked case on the patched design gave:"; \
	  cat $(ECO1_BENCH)/locked_registers.seen; exit 1; fi
