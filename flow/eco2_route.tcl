# Route the ECO's changed nets with every other wire held

source flow/settings.tcl
source flow/eco2_settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build_dir/eco2_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $build_dir/reports/eco2_changes.rpt]
set changed {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "rerouted"} {
        lappend changed [lindex $line 1]
    }
}
close $file
puts "eco2_route: [llength $changed] nets to route"

# Turn every other routed net into a special net with the same shapes.
# The router leaves special wiring alone, so no neighbour or clock trunk
# moves, which it would do to ordinary nets.
set held_nets {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "eco2_route: [llength $held_nets] nets held as special wiring, $shapes shapes"

# Route the changed nets below Metal5
set_routing_layers -signal $eco2_signal_layers
source $build_dir/rules/rules.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites

# Route again from the wires while violations fall, as the router's own
# advice has it for a count that falls too slowly
set violations -1
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build_dir/reports/eco2_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal4 -verbose 1
    set report [open $build_dir/reports/eco2_route_drc.rpt]
    set left [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco2_route: call $call leaves $left routing violations"
    if {$left == 0 || ($violations >= 0 && $left >= $violations)} {
        set violations $left
        break
    }
    set violations $left
}

# Give the held nets back their ordinary state without wires; only the
# changed nets' wiring is taken from this DEF
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $build_dir/eco2_routed.def
if {$violations > 0} {
    error "eco2_route: $violations routing violations left"
}
