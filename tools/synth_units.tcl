# Cells of each unit, for the size record

source flow/settings.tcl
file mkdir $build_dir/reports
set_thread_count $thread_count

# Read the libraries and the RTL as the flow's synthesis does
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef $cell_lef $sram_lef
set_dont_use -quiet $synth_dont_use
set define_options {}
foreach define $rtl_defines {
    lappend define_options -define $define
}
read_rtl -top $design_top -parameter LANES=$lanes {*}$define_options {*}$rtl_files

# Keep the registers as the flow does, and every module apart
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# The constraints name cells in the bridge by their flat names. With the
# hierarchy kept those cells are named with a slash, so a copy with the
# instance separator changed is read to keep the clock crossings bounded.
set sdc_in [open $func_sdc]
set sdc_text [read $sdc_in]
close $sdc_in
regsub -all {\m(u_\w+)\.} $sdc_text {\1/} sdc_text
set sdc_copy $build_dir/func_units.sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc_copy

synthesize
report_cell_usage > $build_dir/reports/synth_units_usage.rpt
write_netlist $build_dir/synth_units.v

# Take the flip-flop and macro masters from the registers
set flop_masters {}
set macro_masters {}
foreach cell [all_registers -cells -edge_triggered] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set list_name macro_masters
    } else {
        set list_name flop_masters
    }
    if {$master ni [set $list_name]} {
        lappend $list_name $master
    }
}

# Read each module's cells and instances from the netlist
set netlist [open $build_dir/synth_units.v]
set module ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
        set module $name
        set members($module) {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
        lappend members($module) $type
    }
}
close $netlist

# Count a module's own cells by kind
foreach module [array names members] {
    set own($module) {flops 0 logic 0 macros 0}
    foreach type $members($module) {
        if {[info exists members($type)]} {
            continue
        } elseif {$type in $flop_masters} {
            dict incr own($module) flops
        } elseif {$type in $macro_masters} {
            dict incr own($module) macros
        } else {
            dict incr own($module) logic
        }
    }
}

# Add each instance's own cells to its module's group; variants such as
# mult_lane$3 count with their module
proc add_instance {module} {
    global own members units
    regsub {\$\d+$} $module {} unit
    if {![info exists units($unit)]} {
        set units($unit) {instances 0 flops 0 logic 0 macros 0}
    }
    set counts $units($unit)
    dict incr counts instances
    foreach kind {flops logic macros} {
        dict incr counts $kind [dict get $own($module) $kind]
    }
    set units($unit) $counts
    foreach type $members($module) {
        if {[info exists members($type)]} {
            add_instance $type
        }
    }
}
add_instance $design_top

# Write the table, largest unit first
set rows {}
foreach unit [array names units] {
    set counts $units($unit)
    lappend rows [list $unit {*}[dict values $counts] \
        [expr {[dict get $counts flops] + [dict get $counts logic]}]]
}
set report [open $build_dir/reports/synth_units.rpt w]
puts $report [format "%-14s %9s %9s %9s %7s %9s" unit instances flops logic macros cells]
set totals {0 0 0 0 0}
foreach row [lsort -integer -decreasing -index 5 $rows] {
    puts $report [format "%-14s %9d %9d %9d %7d %9d" {*}$row]
    set totals [lmap total $totals value [lrange $row 1 end] {expr {$total + $value}}]
}
puts $report [format "%-14s %9d %9d %9d %7d %9d" total {*}$totals]
close $report
puts [format "synth_units: LANES %d, %d cells (%d flip-flops) in %d instances" \
    $lanes [lindex $totals 4] [lindex $totals 1] [lindex $totals 0]]
