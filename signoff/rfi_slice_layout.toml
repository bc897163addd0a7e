# RFI subtractor slice on eight 256x64 SRAMs, the design and layout that both speed grades share

design = "design.json"

# Layout to judge; -D layout=place looks at the placed design
[vars]
flow_build = "build/flow"
layout = "final"

[files]
synth = "$flow_build/synth.v"
def = "$flow_build/$layout.def"
gds = "$flow_build/final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
