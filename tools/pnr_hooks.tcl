# Place-and-route hooks for laypnr

# Keep one net's routes within a range of layers
proc hold_net_layers {net_name layers} {
    set_net_routing -layers [join $layers -] $net_name
}
