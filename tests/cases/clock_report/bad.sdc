# Clock of the bad-input case
create_clock -name clk -period 7.272 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
