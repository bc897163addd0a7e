# Timing views of the later stages

source $::env(PNR_HOOKS)

# Read both corners, the database, and both modes. The shift mode gets
# scenes of its own, so that repairs also see the scan and reset paths
# that the functional mode holds constant.
proc read_stage {db_file clock_tree_built} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $db_file
    read_modes $clock_tree_built
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    source $::wire_rc_file
    set_dont_use $::dont_use_cells
    optimization_settings
}

# Read or read again both modes' constraints, functional mode last in force
proc read_modes {clock_tree_built} {
    set ::clock_tree_built $clock_tree_built
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
}

# Run a repair with some library cells barred, then free them again
proc with_cells_barred {patterns script} {
    set barred [get_lib_cells -quiet [lmap pattern $patterns {string cat */ $pattern}]]
    if {[llength $barred] > 0} {
        set_dont_use $barred
    }
    uplevel 1 $script
    if {[llength $barred] > 0} {
        unset_dont_use $barred
    }
    set_dont_use $::dont_use_cells
}

# Repair hold with delay cells alone, so that a pin that needs much delay
# gets one cell and not a chain of small buffers
proc repair_hold {} {
    with_cells_barred $::hold_barred_cells {
        repair_timing -hold -hold_margin $::hold_margin
    }
}

# Repair slew, capacitance and fanout with buffers alone. An inverter pair
# costs two cells where one buffer serves.
proc repair_nets {args} {
    with_cells_barred $::tree_barred_cells {
        repair_design {*}$args
    }
}

# Take the SRAM inputs' hold margin on top of the clock's
proc hold_sram_margin {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name == A_CLK"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pins
}

# Report both modes at both corners
proc report_stage {stage} {
    set reports $::build_dir/reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
    set summary {}
    foreach {name scene} {func_slow slow func_fast fast shift_slow shift_slow shift_fast shift_fast} {
        lappend summary [format "%s setup %.3f tns %.3f hold %.3f" $name \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
    set file [open $reports/${stage}_summary.rpt w]
    puts $file [join $summary \n]
    close $file
    puts "$stage: [join $summary {, }]"
}
