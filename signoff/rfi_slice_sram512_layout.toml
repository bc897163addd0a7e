# RFI subtractor slice, derivative on four 512x64 SRAMs, its design and layout

design = "designs/rfi_slice_sram512.json"

# Layout to judge; -D layout=place looks at the placed design
[vars]
flow_build = "build/flow_sram512"
layout = "final"

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/$layout.def"
gds = "$flow_build/final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
