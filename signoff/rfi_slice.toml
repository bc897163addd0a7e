# RFI subtractor slice, 137.5 MHz speed grade

include = ["signoff/rfi_slice.limits.toml", "signoff/rfi_slice_layout.toml", "signoff/rfi_slice_common.toml"]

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
