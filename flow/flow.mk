# Implementation flow through placement

FLOW_BUILD := $(BUILD)/flow
FLOW_THREADS := $(THREADS)
DESIGN_TOP := rfi_slice
LANES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC ?= constraints/func.sdc
SDC_HELPER_DIR := /opt/signoff

# Kit views, read where they are installed
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CELL_LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
WIRE_RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)

export FLOW_BUILD FLOW_THREADS DESIGN_TOP LANES RTL_FILES FUNC_SDC SDC_HELPER_DIR
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW WIRE_RC_FILE

PICTURE_WIDTH := 1600

.PHONY: rules synth floorplan scan pdn place flow-clean FORCE

rules: $(FLOW_BUILD)/rules/rules.tcl
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png

# Record the content of each stage's inputs. A stamp is rewritten only
# when that content changes, so a stage reruns when what it reads changes
# and not when a file is only touched.
define input_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

$(FLOW_BUILD)/stamps/rules.sum: FORCE
	$(call input_stamp,flow/rules.tcl flow/settings.tcl $(TECH_LEF) $(CELL_LEF))

$(FLOW_BUILD)/stamps/synth.sum: FORCE
	$(call input_stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl $(KIT_VIEWS),$(LANES))

$(FLOW_BUILD)/stamps/floorplan.sum: FORCE
	$(call input_stamp,flow/floorplan.tcl flow/settings.tcl $(KIT_VIEWS))

$(FLOW_BUILD)/stamps/scan.sum: FORCE
	$(call input_stamp,flow/scan_insert.tcl flow/settings.tcl)

$(FLOW_BUILD)/stamps/pdn.sum: FORCE
	$(call input_stamp,flow/pdn.tcl flow/settings.tcl)

$(FLOW_BUILD)/stamps/place.sum: FORCE
	$(call input_stamp,flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl $(FUNC_SDC) $(WIRE_RC_FILE) $(KIT_VIEWS))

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

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/stamps/place.sum
	$(call pnr_run,flow/place.tcl,place)

# Netlist for the equivalence check, without the scan outputs
$(FLOW_BUILD)/place_equiv.v: $(FLOW_BUILD)/place.odb flow/equiv_netlist.tcl
	$(call pnr_run,flow/equiv_netlist.tcl,equiv_netlist)

# Picture of the placed block
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	@echo "flow: drawing $@"
	@PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FLOW_BUILD)/logs/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/rules $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports \
		$(FLOW_BUILD)/stages $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.png
