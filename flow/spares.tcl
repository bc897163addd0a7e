# Spare cells

# Sourced by the placement stage after the first global placement and
# before the scan chains are stitched, so that the spare flip-flops join
# the chains and the clock tree like every other register.
source $build_dir/reports/spare_sites.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Index the rows by their lower edge; a row beside an SRAM has pieces
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [lindex [$row getOrigin] 1] $row
}

# Find the piece of a row that runs under a place
proc row_at {row_y x} {
    if {[dict exists $::rows $row_y]} {
        foreach row [dict get $::rows $row_y] {
            set box [$row getBBox]
            if {[$box xMin] <= $x && $x <= [$box xMax]} {
                return $row
            }
        }
    }
    return NULL
}

# Find the net of a port, for the clock and the scan enable
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}
set clock_net [port_net $capture_clock_port]
set scan_enable_net [port_net $scan_enable_port]

# Place one cell on a row, in the row's orientation
proc place_spare {master_name name row x} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: instance $name exists already"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
    return $inst
}

# Tie every input of a cell to a net
proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
}

set group_count 0
set fenced 0
set spare_insts {}
set tie_loads [dict create]
foreach {kind master_name padded} $spare_lower_row {
    dict set spare_row $kind lower
    dict set spare_master $kind $master_name
}
foreach {kind master_name padded} $spare_upper_row {
    dict set spare_row $kind upper
    dict set spare_master $kind $master_name
}
foreach plan $spare_plan {
    lassign $plan boundary cells
    set group "${spare_prefix}g$group_count"
    set upper_y [expr {round($boundary * $dbu)}]
    set lower_y [expr {$upper_y - $row_height}]

    # Place each cell where the plan puts it, on the piece of its row there
    set placed [dict create]
    set low {}
    set high {}
    foreach {kind left} $cells {
        set x [expr {round($left * $dbu)}]
        set row [row_at [expr {[dict get $spare_row $kind] eq "lower" ? $lower_y : $upper_y}] $x]
        if {$row eq "NULL"} {
            error "spares: no row under ${group}_$kind at $left $boundary"
        }
        set inst [place_spare [dict get $spare_master $kind] "${group}_$kind" $row $x]
        dict set placed $kind $inst
        lappend spare_insts $inst
        set box [$inst getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    set center_x [expr {($low + $high) / 2}]

    # Join the fence that the group stands in, if any
    set fence NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $center_x && $center_x <= [$box xMax] &&
                [$box yMin] <= $upper_y && $upper_y <= [$box yMax]} {
                set fence [$block findGroup [$region getName]]
            }
        }
    }
    if {$fence ne "NULL"} {
        dict for {kind inst} $placed {
            $fence addInst $inst
        }
        incr fenced
    }

    # Tie the inputs, each tie below the fanout limit
    foreach {tie kinds} $spare_ties {
        set net [odb::dbNet_create $block "${group}_[string map {tielo low tiehi high} $tie]"]
        set driver [dict get $placed $tie]
        set master_name [[$driver getMaster] getName]
        set port [expr {$master_name eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
        [$driver findITerm $port] connect $net
        foreach kind $kinds {
            lassign [split $kind .] kind pin
            set inst [dict get $placed $kind]
            if {$pin eq ""} {
                tie_inputs $inst $net
            } else {
                [$inst findITerm $pin] connect $net
            }
        }
        dict set tie_loads [$net getName] [expr {[$net getITermCount] - 1}]
    }

    # Clock the flip-flop from the tree and let the chains take it
    set flop [dict get $placed flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable_net
    incr group_count
}

# Check that every input is tied and no tie passes the fanout limit
set open_inputs 0
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
            incr open_inputs
        }
    }
}
if {$open_inputs > 0} {
    error "spares: $open_inputs spare inputs left open"
}
dict for {tie loads} $tie_loads {
    if {$loads > $spare_tie_fanout} {
        error "spares: $tie drives $loads inputs, more than $spare_tie_fanout"
    }
}

# Keep repair off the gates and ties. The flip-flops stay free, because
# the clock tree builder must connect them.
set kept {}
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets "${spare_prefix}g*_low* ${spare_prefix}g*_high"]
puts "spares: $group_count groups of [expr {[llength $spare_insts] / $group_count}] cells, [llength $spare_insts] cells placed and locked, $fenced groups in an SRAM pin fence"
