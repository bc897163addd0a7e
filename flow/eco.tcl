# ECO on the routed database

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports

source flow/timing.tcl
read_stage $build_dir/finish.odb 1
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]
source flow/clock_trunks.tcl
hold_clock_trunks $clock_layers

# Time the routed layout on extracted wires
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage eco_start

# Note every cell's master and place, fill aside
remove_fillers
source flow/cell_log.tcl
cell_log_start eco
set first_state [dict create]
foreach inst [$block getInsts] {
    dict set first_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Put a buffer in front of each SRAM input whose slew passes the design's
# sram_input_slew. The SRAM's views measure slew between other thresholds
# than the cells', and the sign-off reads such a pin about twice as slow
# as the flow does, so a slow driver can pass here and fail there.
proc buffer_sram_inputs {} {
    if {![info exists ::sram_input_slew]} {
        return
    }
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[get_property $pin name] eq "A_CLK" || $slew eq "" || $slew <= $::sram_input_slew} {
            continue
        }
        insert_buffer -buffer_cell $::sram_input_buffer -load_pins [list $pin] -buffer_name sram_input
        puts [format "eco: buffer in front of %s, slew %.3f ns" [get_full_name $pin] $slew]
    }
}

# Take a read delay buffer out ahead of the pin registers that set the
# skew, while the skew from the latest read register to the earliest SRAM
# clock passes sram_skew_limit and their read lag would stay at
# sram_read_lag. The clock tree stage set the lags on placement
# estimates, and routing can leave one a whole buffer over its target.
proc trim_sram_read_lags {} {
    if {![info exists ::sram_skew_limit]} {
        return
    }
    set earliest_sram {}
    foreach pin [get_pins */A_CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest_sram eq "" || $arrival < $earliest_sram} {
            set earliest_sram $arrival
        }
    }
    foreach pin [get_pins */A_CLK] {
        set macro [get_full_name [get_property $pin instance]]
        set prefix "[string map {.u_macro {}} $macro].rdata\["
        set registers {}
        foreach cell [get_cells *] {
            if {[string first $prefix [get_full_name $cell]] == 0} {
                lappend registers $cell
            }
        }
        if {[llength $registers] == 0} {
            continue
        }
        set earliest {}
        set latest {}
        foreach register $registers {
            set arrival [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        set lag [expr {$earliest - [get_property $pin arrival_max_rise]}]

        # Climb from a pin register to its clock gate, and find what drives the gate
        set net [get_nets -of_objects [get_pins [get_full_name [lindex $registers 0]]/CLK]]
        set gate {}
        for {set hop 0} {$hop < 20} {incr hop} {
            set driver [get_property [get_pins -of_objects $net -filter "direction == output"] instance]
            if {[llength [get_pins -quiet [get_full_name $driver]/GCLK]] > 0} {
                set gate $driver
                break
            }
            set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
        }
        if {$gate eq ""} {
            continue
        }
        set feed [get_property [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] \
            -filter "direction == output"] instance]
        set removed 0
        if {[string match sram_read_delay* [get_full_name $feed]] &&
                $latest - $earliest_sram > $::sram_skew_limit && $lag - $::sram_clock_step >= $::sram_read_lag} {
            remove_buffers [list $feed]
            set removed 1
        }
        puts [format "eco: pin registers of %s %.3f ns after its clock, latest %.3f ns after the earliest SRAM clock, %d read delay buffer removed" \
            $macro $lag [expr {$latest - $earliest_sram}] $removed]
    }
}

# One round: repair on the extracted wires, legalize, and route again the
# nets of every cell that changed. Hold goes first and setup last, so that
# setup has the last word, and a round that leaves either short is followed
# by another, since new wires move the slack of the paths beside them.
proc eco_round {round} {
    global block build_dir padding_masters padding_sites antenna_diode antenna_margin
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Repair slew and capacitance, hold, then setup, at both corners
    global_route -start_incremental
    if {$round == 1} {
        trim_sram_read_lags
    }
    buffer_sram_inputs
    repair_nets -slew_margin $::slew_margin -cap_margin $::cap_margin
    cell_log_step eco_design
    hold_sram_margin
    repair_hold
    read_modes 1
    cell_log_step eco_hold
    repair_setup $::eco_setup_margin
    cell_log_step eco_setup

    # Hold the trunks again, since a removed read delay buffer joins two clock nets
    hold_clock_trunks $::clock_layers

    # Legalize with the padding rule
    set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
    detailed_placement
    global_connect

    # Find the cells that this round touched
    set touched_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend touched_insts $inst
        }
    }

    # Take the wires off every net of a touched cell, and off nets that
    # lost a cell, so that the router wires them again
    set touched_nets {}
    foreach inst $touched_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            dict set touched_nets [$net getName] $net
        }
    }
    dict for {name net} $touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Route the touched nets, and cure any antenna that the new wires make
    set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
    set violations 0
    if {[dict size $touched_nets] > 0} {
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
        if {[check_antennas] > 0} {
            repair_antennas $antenna_diode -ratio_margin $antenna_margin
            cell_log_step eco_antenna
            global_connect
            detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
        }
        set report [open $build_dir/reports/eco_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    puts "eco: round $round, [llength $touched_insts] cells touched, [dict size $touched_nets] nets routed again, $violations violations left"
    return $violations
}

# Repair until setup keeps its margin and hold is met in every mode and
# corner on the extracted wires, or the rounds run out
set round 0
while {1} {
    incr round
    set violations [eco_round $round]
    extract_parasitics -for_timing
    set worst_setup [sta::worst_slack -max]
    set worst_hold [sta::worst_slack -min]
    foreach scene {slow fast shift_slow shift_fast} {
        set worst_setup [expr {min($worst_setup, [sta::worst_slack -max -scene $scene])}]
        set worst_hold [expr {min($worst_hold, [sta::worst_slack -min -scene $scene])}]
    }
    puts [format "eco: round %d leaves setup %.3f and hold %.3f ns" $round $worst_setup $worst_hold]
    if {$violations > 0 || ($worst_setup >= $eco_stop_setup && $worst_hold >= 0) || $round >= $eco_rounds} {
        break
    }
}

# Find the cells that were added, removed, resized or moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $first_state $name]} {
        lappend added $name
        continue
    }
    set was [dict get $first_state $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend resized $name
    } elseif {$was ne $now} {
        lappend moved $name
    }
    dict unset first_state $name
}
set removed [dict keys $first_state]

# Fill the rows again
filler_placement $fill_cells
global_connect
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/eco_legality.rpt} placement_message]

# Log what changed
set log [open $build_dir/reports/eco_changes.rpt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts "eco: [llength $names] cells $kind"
    foreach name $names {
        puts $log "$kind $name"
    }
}
puts "eco: $round rounds, $violations violations left"
if {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] == 0} {
    puts "eco: nothing changed"
    puts $log "nothing changed"
}
close $log

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Time the extracted layout in both modes at both corners
extract_parasitics -for_timing
report_stage eco

if {$placement_fault} {
    error "eco: illegal placement: $placement_message"
}
if {$violations > 0} {
    error "eco: $violations routing violations left"
}
