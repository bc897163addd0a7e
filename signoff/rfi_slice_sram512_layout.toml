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

# The main bench on the derivative's own case: every port collision of the
# schedule on the word pairs, INIT and the core reset at every stage of
# them, and the sweep of 512 words at the ports
[[extra_bench]]
top = "rfi_slice_tb"
files = ["tb/rfi_slice_tb.sv"]
plusargs = ["+test=sram512"]
