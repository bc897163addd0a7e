# RFI subtractor slice, 150 MHz speed grade

include = ["signoff/rfi_slice_150.limits.toml", "signoff/rfi_slice_layout.toml", "signoff/rfi_slice_common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "6.666" }

# Power on the workload at the core period of the grade
[power]
workload = "test=workload +period_ns=6.666"
