# RFI subtractor slice, metal-only ECO on the routed release 1.4:
# CONTROL[9] FREEZE_ALL. Limits from the specification, as for the base
# design, and what a metal-only change keeps.

include = "signoff/rfi_slice.limits.toml"

# A metal-only change: the same cells in the same places, so every new
# connection is made to a spare cell of the 1.4 field, and the ports,
# pins, outline and clock tree stay as signed off. The start database
# and any held layers are the implementation's, in its configuration.
[frozen]
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]

# no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the bench's freeze-all run must hold samples that would otherwise update
[[goal]]
figure = "bench_freeze_all_held"
min = 1
