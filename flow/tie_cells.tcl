# Shared tie cells

# Each tie cell drives at most $tie_max_fanout loads, all inside a box of
# $tie_reach on a side, and stands at the box's center, so no load lies
# further than $tie_reach from it along the wires. Sourced by the placement
# stage after a first global placement, which gives the loads their places.
# The tie nets are marked dont_touch, because the later repairs would
# otherwise give every SRAM pin its own tie cell again. The SRAM's mode
# pins keep a tie cell each, so that no coupling onto a shared wire can
# glitch a macro into its test mode.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach * $dbu)}]

# Find the place of a load pin, a macro pin at its shapes
proc tie_load_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set tie_report [open $build_dir/reports/tie_cells.rpt w]
foreach tie [list $tie_high $tie_low] {
    lassign $tie master_name port_name
    set master [[ord::get_db] findMaster $master_name]

    # Collect every load of the nets that the tie cells drive
    set loads {}
    set old_cells {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match $spare_prefix* [$inst getName]]} {
            continue
        }
        lappend old_cells $inst
        set output [$inst findITerm $port_name]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend old_nets $net
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                set alone [expr {[[$iterm getMTerm] getName] in $tie_own_pins}]
                lappend loads [list {*}[tie_load_place $iterm] $iterm $alone]
            }
        }
    }
    set load_count [llength $loads]

    # Group the loads from west to east: each group starts at the westmost
    # free load and takes its nearest free neighbours that keep the box
    set loads [lsort -integer -index 0 $loads]
    set free [lrepeat $load_count 1]
    set groups {}
    for {set seed 0} {$seed < $load_count} {incr seed} {
        if {![lindex $free $seed]} {
            continue
        }
        lassign [lindex $loads $seed] seed_x seed_y seed_iterm seed_alone
        set candidates {}
        for {set other [expr {$seed + 1}]} {$other < $load_count} {incr other} {
            lassign [lindex $loads $other] x y iterm alone
            if {$seed_alone || $x - $seed_x > $reach} {
                break
            }
            if {[lindex $free $other] && !$alone && abs($y - $seed_y) <= $reach} {
                lappend candidates [list [expr {$x - $seed_x + abs($y - $seed_y)}] $other]
            }
        }
        set members [list $seed]
        lset free $seed 0
        lassign [list $seed_x $seed_y $seed_x $seed_y] x0 y0 x1 y1
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[llength $members] >= $tie_max_fanout} {
                break
            }
            set other [lindex $candidate 1]
            lassign [lindex $loads $other] x y
            if {max($x1, $x) - min($x0, $x) > $reach || max($y1, $y) - min($y0, $y) > $reach} {
                continue
            }
            lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
            lappend members $other
            lset free $other 0
        }
        lappend groups [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $members]
    }

    # Take the old tie cells out
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    foreach inst $old_cells {
        odb::dbInst_destroy $inst
    }

    # Place one tie cell at the center of each group and wire its loads
    set index 0
    foreach group $groups {
        lassign $group x y members
        set level [string tolower [string range $port_name 2 end]]
        set inst [odb::dbInst_create $block $master "tie_cell_${level}_$index"]
        set net [odb::dbNet_create $block "tie_${level}_$index"]
        [$inst findITerm $port_name] connect $net
        foreach member $members {
            [lindex [lindex $loads $member] 2] connect $net
        }
        $net setDoNotTouch 1
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    set line [format "%s: %d loads on %d tie cells, %.1f loads a cell, box %.0f um" \
        $master_name $load_count $index [expr {$index ? $load_count / double($index) : 0}] $tie_reach]
    puts "place: $line"
    puts $tie_report $line
}
close $tie_report
