# Place-and-route hooks for laypnr

# Keep one net's routes within a range of layers
proc hold_net_layers {net_name layers} {
    set_net_routing -layers [join $layers -] $net_name
}

# Repair setup by sizing and buffering alone. Copies of gates and cones of
# logic built anew add cells that the design does not need.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_remap
}

# Give the slack beyond each repair's margin back for area and power
proc optimization_settings {} {
    set_opt_config -spend_slack 1
}
