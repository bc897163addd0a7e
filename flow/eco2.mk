# Metal-only ECO on the routed release 1.4: CONTROL[9] FREEZE_ALL
#
# The base design builds as before in $(FLOW_BUILD). The ECO patches a
# copy of the sources, synthesizes it with the base settings for the
# equivalence check, and connects spare cells of the routed base database
# in the metal and via layers alone. Its targets set FLOW_BUILD for
# themselves only, so that base stages that make builds on the way still
# run in their own folder.

FLOW_BASE := $(FLOW_BUILD)
ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_PATCHES := eco/rtl.patch eco/test.patch
ECO2_CASES := $(sort $(wildcard eco/tests/cases/*.hex))
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_COPIED = $(RTL_FILES) $(wildcard rtl/*.vh) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	$(wildcard tests/cases/*.hex) tests/cases/README.rst design.json
ECO2_CONFIG := signoff/rfi_slice_eco2.toml
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/rfi_slice_eco2

.PHONY: eco2-src eco2-synth eco2-signoff-ci

eco2-src: $(ECO2_BUILD)/design.json
eco2-synth: $(ECO2_FLOW)/synth.v

# Copy the sources and apply the patches
$(ECO2_BUILD)/stamps/src.sum: FORCE
	$(call input_stamp,$(ECO2_COPIED) $(ECO2_PATCHES) $(ECO2_CASES) scripts/eco_design.py)

$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/stamps/src.sum
	@echo "eco2: patched copy of the sources in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp --parents $(ECO2_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		test -f $$patch || { echo "eco2: $$patch is missing"; exit 1; }; \
		patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
		echo "eco2: applied $$patch"; done
	$(if $(ECO2_CASES),@cp $(ECO2_CASES) $(ECO2_SRC)/tests/cases/)
	@python3 scripts/eco_design.py $(ECO2_SRC) $@

# The ECO's own file rules stand only where the flow's do not name the
# same files, which they do when the views are built with FLOW_BUILD set
# to the ECO's folder
ifneq ($(FLOW_BUILD),$(ECO2_FLOW))

# Synthesize the patched RTL with the base settings, its operators built
# as the base synthesis built them. The netlist is the reference of the
# equivalence checks, not a layout input.
$(ECO2_FLOW)/stamps/synth.sum: $(ECO2_BUILD)/design.json $(FLOW_BASE)/synth.v FORCE
	$(call input_stamp,$(ECO2_RTL) $(wildcard rtl/*.vh) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl $(KIT_VIEWS) \
		$(FLOW_BASE)/reports/synth_choices.rpt,$(LANES))

$(ECO2_FLOW)/synth.v: private export FLOW_BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/synth.v: private export RTL_FILES := $(ECO2_RTL)
$(ECO2_FLOW)/synth.v: private export SYNTH_LIKE := $(FLOW_BASE)/reports/synth_choices.rpt
$(ECO2_FLOW)/synth.v: $(ECO2_FLOW)/stamps/synth.sum
	$(synth_run)

endif

# Lock, design and bench of the patched copy, for the landing checks
eco2-signoff-ci: $(ECO2_BUILD)/design.json
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco2_ci

ifneq ($(FLOW_BUILD),$(ECO2_FLOW))

# Find the decoded CONTROL address and the write enable in the routed
# base netlist by their function
$(ECO2_FLOW)/reports/eco2_nets.tcl: $(FLOW_BASE)/final.v scripts/eco2_nets.py
	@mkdir -p $(@D) $(ECO2_FLOW)/logs
	@set -o pipefail; python3 scripts/eco2_nets.py --netlist $(FLOW_BASE)/final.v --lib $(CELL_LIB_SLOW) --out $@ \
		2>&1 | tee $(ECO2_FLOW)/logs/eco2_nets.log

# Connect the spare cells on the routed base database, route the changed
# nets with every other wire held, and splice them into the base layout
$(ECO2_FLOW)/stamps/eco.sum: FORCE
	$(call input_stamp,$(FLOW_BASE)/final.def flow/eco2.tcl flow/eco2_route.tcl flow/eco2_finish.tcl flow/eco2_settings.tcl \
		flow/eco_steps.tcl flow/timing.tcl flow/settings.tcl scripts/def_splice.py $(PNR_HOOKS) $(SHIFT_SDC) $(FUNC_SDC) \
		$(WIRE_RC_FILE) $(EXTRACTION_RULES) $(CORNER_VIEWS) scripts/rules_report.py)

$(ECO2_FLOW)/final.odb: private export FLOW_BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/final.odb: private export ECO_BASE := $(FLOW_BASE)
$(ECO2_FLOW)/final.odb: $(FLOW_BASE)/final.odb $(ECO2_FLOW)/reports/eco2_nets.tcl $(ECO2_FLOW)/stamps/eco.sum
	@rm -rf $(ECO2_FLOW)/rules
	@cp -r $(FLOW_BASE)/rules $(ECO2_FLOW)/rules
	$(call pnr_run,flow/eco2.tcl,eco2)
	$(call pnr_run,flow/eco2_route.tcl,eco2_route)
	@python3 scripts/def_splice.py --into $(ECO2_FLOW)/eco2_patched.def --routed $(ECO2_FLOW)/eco2_routed.def \
		--changes $(ECO2_FLOW)/reports/eco2_changes.rpt --out $(ECO2_FLOW)/eco2_spliced.def
	$(call pnr_run,flow/eco2_finish.tcl,eco2_finish)
	$(call check_run,rules_report,$(call rules_report_run,$(ECO2_FLOW)/final.def,$(ECO2_FLOW)/rules/rules.tcl,flow/settings.tcl,$(ECO2_FLOW)/reports/rules_report.rpt))

$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v: $(ECO2_FLOW)/final.odb ;

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb flow/gds.py $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS)
	@echo "eco2: gds (KLayout, log $(ECO2_FLOW)/logs/gds.log)"
	@set -o pipefail; start=$$(date +%s); \
		python3 flow/gds.py --def $(ECO2_FLOW)/final.def --top $(DESIGN_TOP) --map $(LAYER_MAP) \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --cells $(CELL_GDS) --cells $(SRAM_GDS) \
		--out $@ 2>&1 | tee $(ECO2_FLOW)/logs/gds.log; \
		echo "eco2: gds took $$(( $$(date +%s) - start )) s"

endif

.PHONY: eco2 eco2-gds
eco2: $(ECO2_FLOW)/final.odb
eco2-gds: $(ECO2_FLOW)/final.gds

# Views for the chip from the ECO database. The abstract, the pin list and
# the constraints must equal release 1.4's, since the chip keeps them and
# no port net changes; the GDS, netlists, timing models and parasitics
# follow the change.
ECO2_VIEWS_CHANGED := rfi_slice.v rfi_slice_pg.v rfi_slice_slow.lib rfi_slice_typ.lib rfi_slice_fast.lib \
	rfi_slice_func_slow.sdc rfi_slice_func_typ.sdc rfi_slice_func_fast.sdc rfi_slice_shift_slow.sdc rfi_slice_shift_typ.sdc rfi_slice_shift_fast.sdc \
	rfi_slice_slow.spef rfi_slice_typ.spef rfi_slice_fast.spef

.PHONY: eco2-views eco2-views-compare
eco2-views: $(ECO2_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO2_FLOW)

eco2-views-compare:
	@$(MAKE) --no-print-directory views-compare FLOW_BUILD=$(ECO2_FLOW) VIEWS_CHANGED="$(ECO2_VIEWS_CHANGED)"

ifneq ($(FLOW_BUILD),$(ECO2_FLOW))

# Reference of the sign-off's equivalence check: the base synthesis with
# the ECO's cells and connections from its change log. A synthesis of the
# patched RTL builds lane 2's product stage otherwise, and the check then
# leaves 50 product bits undecided (run r22). make equiv-eco2-reference
# proves this netlist equal to that synthesis, which make equiv-eco2
# proves equal to the patched RTL.
$(ECO2_FLOW)/reference.v: $(FLOW_BASE)/synth.v $(ECO2_FLOW)/final.odb scripts/eco2_reference.py
	@set -o pipefail; python3 scripts/eco2_reference.py --base $(FLOW_BASE)/synth.v --final $(ECO2_FLOW)/final.v \
		--changes $(ECO2_FLOW)/reports/eco2_changes.rpt --out $@ 2>&1 | tee $(ECO2_FLOW)/logs/eco2_reference.log

$(ECO2_FLOW)/reference_equiv.v: private export FLOW_BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/reference_equiv.v: private export EQUIV_STAGE := reference
$(ECO2_FLOW)/reference_equiv.v: $(ECO2_FLOW)/reference.v flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_reference)

# Netlists of the ECO for the equivalence checks, without the scan outputs
$(ECO2_FLOW)/synth_equiv.v: private export FLOW_BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/synth_equiv.v: private export EQUIV_STAGE := synth
$(ECO2_FLOW)/synth_equiv.v: $(ECO2_FLOW)/synth.v flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_synth)

$(ECO2_FLOW)/final_equiv.v: private export FLOW_BUILD := $(ECO2_FLOW)
$(ECO2_FLOW)/final_equiv.v: private export EQUIV_STAGE := final
$(ECO2_FLOW)/final_equiv.v: $(ECO2_FLOW)/final.odb flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist_final)

endif

# Paths through the used spare cells, each scene, and the used flip-flop's
# clock arrival and hold against the registers of its leaf
.PHONY: eco2-paths
eco2-paths: private export FLOW_BUILD := $(ECO2_FLOW)
eco2-paths: private export ECO_PATHS_REPORT := $(ECO2_FLOW)/reports/eco2_paths.rpt
eco2-paths: private export ECO_PATHS_CHANGES := $(ECO2_FLOW)/reports/eco2_changes.rpt
eco2-paths: $(ECO2_FLOW)/final.odb
	$(call pnr_run,scripts/eco2_paths.tcl,eco2_paths)

# Show each step of the ECO's equivalence failing once: the netlist with
# one input of a used spare gate moved to another net of the ECO
.PHONY: equiv-eco2-layout-selftest
equiv-eco2-layout-selftest: $(ECO2_FLOW)/final_equiv.v
	@set -e; work=$$(realpath -m $(ECO2_EQUIV_DIR))/selftest; rm -rf $$work; mkdir -p $$work; \
	pin=$$(awk '$$1 == "connected" && $$2 ~ /_aoi21\/A2$$/ {print $$2; exit}' $(ECO2_FLOW)/reports/eco2_changes.rpt); \
	other=$$(awk -v cell="$${pin%/*}" '$$1 == "connected" && $$2 == cell "/A1" {print $$3; exit}' $(ECO2_FLOW)/reports/eco2_changes.rpt); \
	test -n "$$pin" -a -n "$$other" || { echo "equiv-eco2: FAIL no spare a21oi in $(ECO2_FLOW)/reports/eco2_changes.rpt"; exit 1; }; \
	sed "/ $${pin%/*} (/,/;/ s/\.A2([^)]*)/.A2($$other)/" $(ECO2_FLOW)/final_equiv.v > $$work/final_equiv.v; \
	if cmp -s $$work/final_equiv.v $(ECO2_FLOW)/final_equiv.v; then echo "equiv-eco2: FAIL $$pin not found to move"; exit 1; fi; \
	echo "equiv-eco2: bad input, $$pin moved to $$other"; \
	if $(MAKE) --no-print-directory equiv-eco2-layout ECO2_FINAL_EQUIV=$$work/final_equiv.v \
		ECO2_EQUIV_DIR=$$work/run > $$work/run.log 2>&1; then \
		echo "  FAIL the ECO netlist with $$pin moved passed"; exit 1; fi; \
	grep -m 1 'Verdict' $$work/run/final/run.log | cut -c1-160 || true; \
	echo "  PASS the ECO netlist with $$pin moved is not proved equal"

# Clock and supply current checks on the ECO layout; the rules report runs
# with the ECO stage
.PHONY: eco2-layout-checks eco2-own-checks eco2-signoff-run eco2-signoff
ECO2_IR := $(ECO2_SIGNOFF_OUT)/ir
eco2-layout-checks: private export FLOW_BUILD := $(ECO2_FLOW)
eco2-layout-checks: $(ECO2_FLOW)/final.def
	$(call check_run,rules_report,$(call rules_report_run,$(ECO2_FLOW)/final.def,$(ECO2_FLOW)/rules/rules.tcl,flow/settings.tcl,$(ECO2_FLOW)/reports/rules_report.rpt))
	$(call check_run,clock_report,$(call clock_report_run,$(ECO2_FLOW)/final.def,$(FUNC_SDC),$(ECO2_FLOW)/reports/clock_report.rpt))
	$(call check_run,current_density,$(call current_density_run,$(ECO2_FLOW)/final.def,$(ECO2_IR)/VDD.current.csv $(ECO2_IR)/VSS.current.csv,$(ECO2_FLOW)/reports/current_density.rpt))

eco2-own-checks:
	@status=0; \
	for target in eco2-layout-checks eco2-checks equiv-eco2 equiv-eco2-layout equiv-eco2-layout-selftest equiv-eco2-reference \
			eco2-paths eco2-mutants; do \
		$(MAKE) --no-print-directory $$target || { echo "eco2: $$target failed"; status=1; }; done; \
	exit $$status

eco2-signoff-run: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/reference.v
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO2_SIGNOFF_OUT)

# Build the ECO on the base layout, sign it off, run its own checks and
# build its views. Every step runs even when one before it fails.
eco2-signoff: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/reference.v $(ECO2_FLOW)/synth.v
	@status=0; mkdir -p $(BUILD)/signoff; \
	echo "eco2-signoff: sign-off run, log in $(BUILD)/signoff/rfi_slice_eco2.log"; \
	$(MAKE) --no-print-directory eco2-signoff-run > $(BUILD)/signoff/rfi_slice_eco2.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(BUILD)/signoff/rfi_slice_eco2.log; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	$(MAKE) --no-print-directory eco2-views-compare || status=1; \
	if [ $$status -eq 0 ]; then echo "eco2-signoff: sign-off run, own checks and views passed"; else echo "eco2-signoff: failures above"; fi; \
	exit $$status

# Draw the README's layout picture from the ECO database
.PHONY: eco2-doc-picture
eco2-doc-picture: $(ECO2_FLOW)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FLOW)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=480 \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO2_FLOW)/logs/doc_picture.log 2>&1
