# Clock skew and insertion delay

set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
foreach lib [list $::env(CELL_LIB_SLOW) $::env(SRAM_LIB_SLOW)] {
    read_liberty $lib
}
puts "clock: reading $def_file"
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $report_file].spef
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef_file
    read_spef $spef_file
    puts "clock: routed layout, parasitics extracted"
} else {
    source $::env(WIRE_RC_FILE)
    estimate_parasitics -placement
    puts "clock: placed layout, parasitics estimated"
}

# Take the late arrival of the rising edge at every sink, SRAMs included
set report [open $report_file w]
set failures {}
foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set sinks [get_pins -quiet -of_objects [all_registers -clock $clock_name] -filter "is_register_clock"]
    if {[llength $sinks] == 0} {
        lappend failures "$clock_name has no sinks"
        continue
    }
    set earliest ""
    set latest ""
    set register_arrivals {}
    set macro_arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend failures "$clock_name reaches [get_full_name $pin] with no arrival"
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set line [format "%s sinks %d insertion_ns %.3f skew_ns %.3f earliest %s latest %s" $clock_name \
        [llength $sinks] $insertion $skew [lindex $earliest 1] [lindex $latest 1]]
    puts $report $line
    puts "clock: $line"

    # Split the skew into the registers' spread and the SRAMs' lead
    if {[llength $register_arrivals] > 0} {
        set registers [lsort -real $register_arrivals]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set line [format "%s registers %d spread_ns %.3f mean_ns %.3f" $clock_name [llength $registers] \
            [expr {[lindex $registers end] - [lindex $registers 0]}] $mean]
        if {[llength $macro_arrivals] > 0} {
            set macros [lsort -real $macro_arrivals]
            append line [format " macros %d lead_ns %.3f to %.3f" [llength $macros] \
                [expr {$mean - [lindex $macros end]}] [expr {$mean - [lindex $macros 0]}]]
        }
        puts $report $line
        puts "clock: $line"
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.3f" $clock_name $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %.3f" $clock_name $insertion $insertion_limit]
    }
}
close $report

foreach failure $failures {
    puts "clock: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock: every clock within skew $skew_limit ns and insertion delay $insertion_limit ns"
