# Release 1.7 on eight 256x64 SRAMs

# The layout is closed at the fastest speed grade and signed off under both
FLOW_BUILD := $(BUILD)/flow
FLOW_CONFIG := signoff/rfi_slice_150.toml
SIGNOFF_GRADES := signoff/rfi_slice.toml signoff/rfi_slice_150.toml
SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
RTL_DEFINES :=

# Expected failures of the layout with one spare group removed
SPARE_CASES := tests/cases/spares

# README picture of the routed layout
DOC_PICTURE := doc/layout.png
