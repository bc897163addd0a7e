# Global route

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports

source flow/timing.tcl
read_stage $build_dir/cts.odb 1
set block [ord::get_db_block]
source flow/cell_log.tcl
cell_log_start grt

# Route signals on Metal1 to Metal5 and the clock trunks on the clock layers
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]
source flow/clock_trunks.tcl
hold_clock_trunks $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# Repair antennas with diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
cell_log_step grt_antenna
global_connect

# Repair slew, setup and hold on the global routes, with the SRAM margin
estimate_parasitics -global_routing
global_route -start_incremental
repair_nets -slew_margin $slew_margin -cap_margin $cap_margin
cell_log_step grt_design
repair_setup $setup_margin
cell_log_step grt_setup

# Size down the cells that have slack beyond the setup margin
repair_timing -recover_power 100 -setup_margin $setup_margin
cell_log_step grt_power
hold_sram_margin
repair_hold
cell_log_step grt_hold
read_modes 1
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repaired.rpt
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/grt_legality.rpt} placement_message]

# Report timing in both modes at both corners
estimate_parasitics -global_routing
report_stage grt

write_db $build_dir/grt.odb
write_def $build_dir/grt.def

if {$placement_fault} {
    error "grt: illegal placement: $placement_message"
}
