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

# Lock, design and bench of the patched copy, for the landing checks
eco2-signoff-ci: $(ECO2_BUILD)/design.json
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco2_ci
