# Placement

source flow/settings.tcl
source $build_dir/rules/rules.tcl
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

# Share tie cells among nearby loads, then spread the cells again with timing
source flow/tie_cells.tcl
cell_log_step ties
global_connect
global_placement -density $place_density -timing_driven -incremental

# Buffer every port and the high-fanout nets, scan enable and resets among
# them. Sign-off wants a buffer between a port and any logic behind it.
# The functional constraints hold scan_en at 0, a net under case analysis
# keeps all its loads, and a port under it gets no buffer, so the case is
# lifted for the repair.
estimate_parasitics -placement
set held_ports [get_ports -quiet $held_at_zero]
unset_case_analysis $held_ports
buffer_ports -inputs -outputs
cell_log_step ports

# Keep the input buffers, which setup repair would take out where that
# gains time (it did on rst_n), since sign-off wants them
set_dont_touch [get_cells -quiet input*]
repair_design
cell_log_step place_design
set_case_analysis 0 $held_ports
global_connect

# Repair setup with the constraints' derates
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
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
