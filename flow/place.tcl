# Placement

source flow/settings.tcl
source $build_dir/rules/rules.tcl
source flow/timing.tcl
file mkdir $build_dir/reports

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/pdn.odb

source $wire_rc_file
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early [expr {1 - $derate}] $kind
    set_timing_derate -late [expr {1 + $derate}] $kind
}
set_dont_use $dont_use_cells

# Leave room for the padding rule from the first placement on
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread the cells once, so that the chains can follow their places
global_placement -density $place_density

# Put in the spare cells, then stitch the scan chains by the cells' places
source flow/spares.tcl
source flow/scan_stitch.tcl
source flow/cell_log.tcl
cell_log_start place

# Read the constraints now that the lockup latches exist, and keep what
# the timer says about them
tee -variable sdc_messages [list read_sdc $func_sdc]
optimization_settings

# Share tie cells among nearby loads
source flow/tie_cells.tcl
cell_log_step ties

# Build the scan enable tree from the loads' places at the fanout limit's
# floor. Repairs that size for area would otherwise take its buffers out
# and build it again with inverter pairs, so its cells and nets are held.
source flow/load_trees.tcl
set tree_nets [build_load_tree $scan_enable_port scan_enable_ $load_tree_fanout]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells scan_enable_*]
cell_log_step scan_enable

# Spread the cells again with timing. Placement weights the late nets but
# keeps none of the buffers that it tries, which would buffer every net for
# timing; repair then buffers the nets that need it.
global_connect
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0
cell_log_step timed_placement

# Buffer every port and the high-fanout nets, the resets among them.
# Sign-off wants a buffer between a port and any logic behind it. The
# functional constraints hold scan_en at 0, a net under case analysis
# keeps all its loads, and a port under it gets no buffer, so the case is
# lifted for the repair.
estimate_parasitics -placement
set held_ports [get_ports -quiet $held_at_zero]
unset_case_analysis $held_ports
with_cells_barred $tree_barred_cells {
    buffer_ports -inputs -outputs
}
cell_log_step ports

# Keep the input buffers, which setup repair would take out where that
# gains time (it did on rst_n), since sign-off wants them
set_dont_touch [get_cells -quiet input*]
repair_nets
cell_log_step place_design
set_case_analysis 0 $held_ports
global_connect

# Repair setup with the constraints' derates
estimate_parasitics -placement
repair_setup 0.0
cell_log_step place_setup
global_connect

# Legalize with the padding rule
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/place_legality.rpt} placement_message]

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [format "cells %d\ncell_area_um2 %.0f\nutilization_pct %.1f\nwns_ns %.3f\ntns_ns %.3f" \
    $cell_count $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $wns $tns]
set summary_file [open $build_dir/reports/place_summary.rpt w]
puts $summary_file $summary
close $summary_file
puts "place: [join [split $summary \n] {, }]"

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Checks that stop the flow
set failures {}

if {[regexp -nocase {warning|error} $sdc_messages]} {
    lappend failures "constraints that match nothing or fail:\n$sdc_messages"
}

tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[string trim $unconstrained] ne ""} {
    lappend failures "unconstrained endpoints:\n$unconstrained"
}

if {$placement_fault} {
    lappend failures "illegal placement: $placement_message"
}

set core_box [$block getCoreArea]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "[$inst getName] is not fixed"
    }
    if {$x % $grid_step != 0 || $y % $grid_step != 0} {
        lappend failures "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins without a net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $build_dir/reports/grid_$net_name.rpt} message]} {
        lappend failures "supply $net_name: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "place: FAIL $failure"
    }
    error "place: [llength $failures] checks failed"
}
puts "place: constraints, endpoints, macros and supplies pass"
