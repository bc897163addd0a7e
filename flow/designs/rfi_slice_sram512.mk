# Derivative on four 512x64 SRAMs

# One speed grade, 137.5 MHz
FLOW_BUILD := $(BUILD)/flow_sram512
FLOW_CONFIG := signoff/rfi_slice_sram512.toml
SIGNOFF_GRADES := signoff/rfi_slice_sram512.toml
SRAM_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_DEFINES := RFI_SRAM512

# Pin list written from release 1.3's by make pin-list
PIN_SOURCE := flow/pins.csv
PIN_SOURCE_DESIGN := flow/designs/rfi_slice.tcl

# Expected failures of the layout with one spare group removed
SPARE_CASES := tests/cases/spares/sram512

# README picture of the routed layout
DOC_PICTURE := doc/layout_sram512.png
