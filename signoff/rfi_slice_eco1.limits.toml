# RFI subtractor slice, first functional ECO on the routed release 1.2:
# the FLOORED counter. Limits from the specification, as for the frozen design.

include = "signoff/rfi_slice.limits.toml"

# the bench's floor run must reach the floor and read the counter back
[[goal]]
figure = "bench_floored_updates"
min = 1
