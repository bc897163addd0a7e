# Detailed route

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports

source flow/timing.tcl
read_stage $build_dir/grt.odb 1

# Route on the global routes' guides, antennas cured at the end, with the
# padding rule kept for the diodes that the router adds
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]
source flow/clock_trunks.tcl
hold_clock_trunks $clock_layers
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set report [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations left"

write_db $build_dir/route.odb
write_def $build_dir/route.def
