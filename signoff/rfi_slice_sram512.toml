# RFI subtractor slice, derivative on four 512x64 SRAMs at 137.5 MHz

include = ["signoff/rfi_slice_sram512.limits.toml", "signoff/rfi_slice_sram512_layout.toml", "signoff/rfi_slice_common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.272" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.272" }

# Power on the workload at the core period of the grade
[power]
workload = "test=workload +period_ns=7.272"
