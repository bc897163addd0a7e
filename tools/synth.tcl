# Synthesis of rfi_slice

source flow/settings.tcl
file mkdir $build_dir/reports
set_thread_count $thread_count

# Read the slow corner, cells before the SRAM
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef $cell_lef $sram_lef

# Keep pads, physical-only, hold, scan and clock cells out of the logic
set_dont_use -quiet $synth_dont_use

set define_options {}
foreach define $rtl_defines {
    lappend define_options -define $define
}
read_rtl -top $design_top -parameter LANES=$lanes {*}$define_options {*}$rtl_files

# Keep every register of the RTL under its own name and polarity, so that
# the rules check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the synchronizers whole, so that the scan stitch can find them
set_keep_hierarchy {*}$synth_keep_modules

read_sdc -read_dir $::env(SDC_HELPER_DIR) $func_sdc

# Build and keep the stages for the equivalence check. An ECO's synthesis
# builds the operators as the frozen design's run did (SYNTH_LIKE), so that
# the logic it does not change keeps its structure and stays provable
# against the routed database.
file delete -force $build_dir/stages
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $build_dir/stages {*}$like

# Keep how the operators were built, for a later ECO's synthesis
report_choices > $build_dir/reports/synth_choices.rpt

report_results > $build_dir/reports/synth_results.rpt
report_cell_usage -flat > $build_dir/reports/synth_cells.rpt
report_checks -path_count 10 > $build_dir/reports/synth_paths.rpt
write_netlist -flat $build_dir/synth.v

# List the synchronizer instances
write_netlist $build_dir/synth_hierarchy.v
set hierarchy [open $build_dir/synth_hierarchy.v]
set synchronizers [open $build_dir/synchronizers.txt w]
set pattern [format {^\s+(%s)(\$\S*)?\s+\\?(\S+)\s+\(} [join $synth_keep_modules |]]
while {[gets $hierarchy line] >= 0} {
    if {[regexp $pattern $line -> module variant instance]} {
        puts $synchronizers "$instance $module"
    }
}
close $hierarchy
close $synchronizers

# Count cells and area with and without buffers
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set flops 0
set macro_area 0.0
foreach cell [get_cells *] {
    set cell_area [get_property $cell area]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
    if {[string match sg13g2_df* $master]} {
        incr flops
    }
}
set summary [open $build_dir/reports/synth_summary.rpt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "buffers %d" $buffers]
puts $summary [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
puts $summary [format "cell_area_without_buffers_um2 %.1f" [expr {$area - $buffer_area}]]
puts $summary [format "flops %d" $flops]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
puts [format "synth: %d cells (%d without buffers), %.0f um2 of cells, %d flip-flops" \
    $cells [expr {$cells - $buffers}] $area $flops]
