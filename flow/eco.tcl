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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair slew, capacitance, setup and hold at both corners with the
# flow's margins, on the extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
cell_log_step eco_design
repair_timing -setup -setup_margin $setup_margin
cell_log_step eco_setup
hold_sram_margin
repair_timing -hold -hold_margin $hold_margin
cell_log_step eco_hold
read_modes 1

# Legalize with the padding rule
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
global_connect

# Find the cells that were added, removed, resized or moved
set added {}
set resized {}
set moved {}
set touched_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend added $name
        lappend touched_insts $inst
        continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend resized $name
        lappend touched_insts $inst
    } elseif {$was ne $now} {
        lappend moved $name
        lappend touched_insts $inst
    }
    dict unset before $name
}
set removed [dict keys $before]

# Take the wires off every net of a touched cell, and off nets that lost a
# cell, so that the router wires them again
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
puts "eco: [dict size $touched_nets] nets routed again, $violations violations left"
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
