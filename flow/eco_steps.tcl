# Steps of an ECO on the routed database

# Report and fail under the ECO's name
proc eco_say {text} {
    puts "[string trimright $::eco_prefix _]: $text"
}

proc eco_fail {text} {
    error "[string trimright $::eco_prefix _]: $text"
}

# Note the start cells and each net's pins, fill aside. New cells and nets
# are named with the prefix, and no net may take more loads than the
# fanout limit. A metal-only ECO keeps the fill in place.
proc eco_begin {prefix max_fanout {keep_fill 0}} {
    set ::eco_prefix $prefix
    set ::eco_max_fanout $max_fanout
    set ::eco_db [ord::get_db]
    set ::eco_block [ord::get_db_block]
    set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
    set ::eco_clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
    set ::eco_new_insts {}
    set ::eco_new_nets [dict create]
    set ::eco_new_registers {}
    set ::eco_open_pins {}
    set ::eco_held {}
    set ::eco_connections {}

    if {!$keep_fill} {
        remove_fillers
    }
    set ::eco_start_insts {}
    set ::eco_start_cells [dict create]
    foreach inst [$::eco_block getInsts] {
        lappend ::eco_start_insts $inst
        dict set ::eco_start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set ::eco_start_pins [net_pins]
    index_registers
}

# List each signal net's pins
proc net_pins {} {
    set pins [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Index the start registers by RTL name
proc index_registers {} {
    set ::eco_register_index [dict create]
    foreach inst $::eco_start_insts {
        if {[[$inst getMaster] isSequential]} {
            dict set ::eco_register_index [lindex [split [$inst getName] $] 0] $inst
        }
    }
}

# Look up a start register or instance
proc register {name} {
    if {![dict exists $::eco_register_index $name]} {
        eco_fail "no register $name in the routed database"
    }
    return [dict get $::eco_register_index $name]
}

proc find_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name in the routed database"
    }
    return $inst
}

# Create a net, or return the one made before under that name
proc new_net {name} {
    if {![dict exists $::eco_new_nets $name]} {
        set net [odb::dbNet_create $::eco_block $name]
        if {$net eq "NULL"} {
            eco_fail "net $name exists already"
        }
        dict set ::eco_new_nets $name $net
    }
    return [dict get $::eco_new_nets $name]
}

# Create a cell
proc new_inst {master_name name} {
    set master [$::eco_db findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    if {$inst eq "NULL"} {
        eco_fail "instance $name exists already"
    }
    lappend ::eco_new_insts $inst
    return $inst
}

# Copy the new registers as scan flip-flops and the gates of their fan-in
# cones, from the file of scripts/eco_cones.py. A pin on a signal at the
# edge of the cones stays open until connect_open_pins.
proc copy_cones {cones_file} {
    uplevel #0 [list source $cones_file]
    global eco_registers eco_gates eco_boundary

    # Name register outputs as the RTL does
    set register_outputs [dict create]
    foreach entry $eco_registers {
        set output [dict get [lindex $entry 2] Q]
        dict set register_outputs $output [string map {[ \\[ ] \\]} $output]
    }

    foreach entry $eco_registers {
        lassign $entry name master pins
        connect_cone_pins [new_inst [dict get $::scan_twins $master] $name] $pins $register_outputs
        lappend ::eco_new_registers $name
    }
    foreach entry $eco_gates {
        lassign $entry name master pins
        connect_cone_pins [new_inst $master "${::eco_prefix}cell_$name"] $pins $register_outputs
    }
    eco_say "[llength $eco_registers] registers and [llength $eco_gates] gates copied from the patched netlist"
}

# Connect a copied cell's pins
proc connect_cone_pins {inst pins register_outputs} {
    dict for {pin net} $pins {
        if {[dict exists $::eco_boundary $net]} {
            lappend ::eco_open_pins [list [$inst findITerm $pin] [dict get $::eco_boundary $net]]
        } elseif {[dict exists $register_outputs $net]} {
            [$inst findITerm $pin] connect [new_net [dict get $register_outputs $net]]
        } else {
            [$inst findITerm $pin] connect [new_net "${::eco_prefix}net_$net"]
        }
    }
}

# Check every new net for one driver and a load
proc check_new_nets {} {
    set faults 0
    dict for {name net} $::eco_new_nets {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 || $loads == 0} {
            eco_say "FAIL net $name has $drivers drivers and $loads loads"
            incr faults
        }
    }
    if {$faults > 0} {
        eco_fail "$faults new nets without one driver and a load"
    }
}

# Measure and average in database units
proc gap {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
                 [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# Find the start cells behind a signal at the edge of the cones. A signal
# with many anchors and no register behind it (clock, reset) pulls the new
# cells nowhere.
proc source_points {token} {
    lassign $token kind source anchors
    set points {}
    if {$kind eq "from"} {
        lappend points [find_inst [lindex $source 0]]
    } elseif {[llength $anchors] <= $::eco_max_fanout} {
        foreach anchor $anchors {
            lappend points [find_inst [lindex $anchor 0]]
        }
    }
    return [lmap inst $points {inst_centre $inst}]
}

# Lock and free the start cells around a placement step
proc hold_start_cells {} {
    set ::eco_held {}
    foreach inst $::eco_start_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_held $inst
        }
    }
}

proc free_start_cells {} {
    foreach inst $::eco_held {
        $inst setPlacementStatus PLACED
    }
    set ::eco_held {}
}

# Legalize with the padding rule
proc legalize {} {
    set_placement_padding -masters $::padding_masters -left $::padding_sites -right $::padding_sites
    detailed_placement
    global_connect
}

# Place each new cell at the mean of what it connects to, with the start
# cells held and the new cells moved together for some rounds, then spread
# them into free sites by wire length and legalize. A new register follows
# its data input alone, so that it sits where its value is formed and the
# wire after it gets the whole cycle.
proc place_new_cells {density rounds} {
    set fixed [dict create]
    foreach item $::eco_open_pins {
        lassign $item iterm token
        dict lappend fixed [[$iterm getInst] getName] {*}[source_points $token]
    }
    foreach inst $::eco_new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $::eco_new_nets [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne [$inst getName] && [dict exists $::eco_start_cells $other_name]} {
                    dict lappend fixed [$inst getName] [inst_centre [$other getInst]]
                }
            }
        }
    }
    set all_points [concat {*}[dict values $fixed]]
    if {[llength $all_points] == 0} {
        eco_fail "no new cell connects to a start cell"
    }

    # Start from the connections' means
    set middle [mean_point $all_points]
    set position [dict create]
    foreach inst $::eco_new_insts {
        set name [$inst getName]
        set points [list $middle]
        if {[dict exists $fixed $name] && [llength [dict get $fixed $name]] > 0} {
            set points [dict get $fixed $name]
        }
        dict set position $name [mean_point $points]
    }

    # Find each new cell's new neighbours
    set neighbours [dict create]
    dict for {name net} $::eco_new_nets {
        set members [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [$iterm isOutputSignal]}]
        if {[llength $members] > 2 * $::eco_max_fanout} {
            continue
        }
        foreach member $members {
            lassign $member member_name drives
            if {$drives && [[[$::eco_block findInst $member_name] getMaster] isSequential]} {
                continue
            }
            foreach other $members {
                set other_name [lindex $other 0]
                if {$other_name ne $member_name && [dict exists $position $other_name]} {
                    dict lappend neighbours $member_name $other_name
                }
            }
        }
    }

    # Move the new cells together
    for {set round 0} {$round < $rounds} {incr round} {
        set moved [dict create]
        dict for {name point} $position {
            set points {}
            if {[dict exists $fixed $name]} {
                set points [dict get $fixed $name]
            }
            if {[dict exists $neighbours $name]} {
                foreach other [dict get $neighbours $name] {
                    lappend points [dict get $position $other]
                }
            }
            if {[llength $points] == 0} {
                dict set moved $name $point
                continue
            }
            dict set moved $name [mean_point $points]
        }
        set position $moved
    }
    foreach inst $::eco_new_insts {
        lassign [dict get $position [$inst getName]] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setOrient R0
        $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
        $inst setPlacementStatus PLACED
    }

    # Spread and legalize
    hold_start_cells
    global_placement -density $density -incremental
    legalize
    free_start_cells

    set spread 0.0
    foreach inst $::eco_new_insts {
        lassign [dict get $position [$inst getName]] x y
        lassign [$inst getLocation] now_x now_y
        set spread [expr {max($spread, (abs($now_x - $x) + abs($now_y - $y)) / double($::eco_dbu))}]
    }
    eco_say [format "%d new cells legalized, the farthest %.1f um from its planned point" [llength $::eco_new_insts] $spread]
    return $spread
}

# Take the new registers' clock pins out of the open pins
proc take_clock_pins {} {
    set clock_pins {}
    set data_pins {}
    foreach item $::eco_open_pins {
        set iterm [lindex $item 0]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend clock_pins $iterm
        } else {
            lappend data_pins $item
        }
    }
    set ::eco_open_pins $data_pins
    return $clock_pins
}

# Count a net's loads, ports included
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# List the copies of a signal: the net itself, the nets behind its
# buffers, and the nets that its anchors read
proc candidate_nets {token} {
    lassign $token kind source anchors
    set nets {}
    if {$kind eq "from"} {
        set net [[find_inst [lindex $source 0]] findITerm [lindex $source 1]]
        set pending [list [$net getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || $net in $nets} {
                continue
            }
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend pending [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
    } elseif {$kind eq "port" && [llength $anchors] == 0} {
        lappend nets [[$::eco_block findBTerm $source] getNet]
    } elseif {$kind eq "const"} {
        eco_fail "a constant at the edge of the cones is not handled"
    }
    foreach anchor $anchors {
        set net [[find_inst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
        if {[$net getNet] ne "NULL" && [$net getNet] ni $nets} {
            lappend nets [$net getNet]
        }
    }
    return $nets
}

# Measure from a cell to the nearest pin of a net
proc distance {inst net} {
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] other_x other_y
        set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

# Return the nearest net with room for another load, or NULL
proc nearest_with_room {inst nets} {
    set best NULL
    set best_length 0
    foreach net $nets {
        if {[load_count $net] >= $::eco_max_fanout} {
            continue
        }
        set length [distance $inst $net]
        if {$best eq "NULL" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return [list $best $best_length]
}

# Join each open pin to the nearest copy of its signal with room. A pin
# whose every copy is full joins the first one, and repair buffers it.
proc connect_open_pins {} {
    set candidates [dict create]
    set crowded 0
    foreach item $::eco_open_pins {
        lassign $item iterm token
        if {![dict exists $candidates $token]} {
            dict set candidates $token [candidate_nets $token]
        }
        set best [lindex [nearest_with_room [$iterm getInst] [dict get $candidates $token]] 0]
        if {$best eq "NULL"} {
            set best [lindex [dict get $candidates $token] 0]
            incr crowded
        }
        $iterm connect $best
    }
    eco_say "[llength $::eco_open_pins] pins joined to the routed nets, $crowded of them to a full net that repair buffers"
    set ::eco_open_pins {}
    return $crowded
}

# Join each new register's scan enable to the nearest scan enable net with room
proc connect_scan_enables {registers} {
    set enable_nets {}
    foreach inst $::eco_start_insts {
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
            set net [[$inst findITerm SCE] getNet]
            if {$net ne "NULL" && $net ni $enable_nets} {
                lappend enable_nets $net
            }
        }
    }
    foreach name $registers {
        set inst [find_inst $name]
        set best [lindex [nearest_with_room $inst $enable_nets] 0]
        if {$best eq "NULL"} {
            eco_fail "no scan enable net has room for $name"
        }
        [$inst findITerm SCE] connect $best
    }
}

# Follow a register's clock back through the tree and the gates to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] in {CLK A})} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Tell whether a register's clock passes a clock gate
proc clock_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] in $::eco_clock_gate_masters} {
                    return 1
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return 0
        }
        set net [$next getNet]
    }
    return 0
}

# Group close clock pins, at most the fanout limit a group and none farther
# than the extent (um) from the group's seed, each group grown from the pin
# farthest out
proc clock_groups {pins extent} {
    set groups {}
    set left $pins
    while {[llength $left] > 0} {
        set middle [mean_point [lmap iterm $left {inst_centre [$iterm getInst]}]]
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap iterm $left {
            list [gap [inst_centre [$iterm getInst]] $middle] $iterm
        }]] 0 1]
        set near [lsort -integer -index 0 [lmap iterm $left {
            list [gap [inst_centre [$iterm getInst]] [inst_centre [$seed getInst]]] $iterm
        }]]
        set group {}
        foreach entry $near {
            if {[llength $group] < $::eco_max_fanout && [lindex $entry 0] <= $extent * $::eco_dbu} {
                lappend group [lindex $entry 1]
            }
        }
        lappend groups $group
        set left [lmap iterm $left {expr {$iterm in $group ? [continue] : $iterm}}]
    }
    return $groups
}

# Tell a leaf buffer of the free-running capture clock
proc leaf_driver {inst} {
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
        return 0
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            return [expr {[clock_port $load] eq $::capture_clock_port && ![clock_gated $load]}]
        }
    }
    return 0
}

# Count the levels from a clock net up to its port
proc tree_depth {net} {
    set depth 0
    while {[llength [$net getBTerms]] == 0 && $depth < 32} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [[$iterm getInst] findITerm A]
            }
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return -1
        }
        set net [$next getNet]
        incr depth
    }
    return $depth
}

# Clock the new registers from leaf buffers of their own, each on the
# nearest net one level above the leaves with room, at the depth where
# most leaves hang, so that their clock arrives when their neighbours'
# does. Existing leaves are left alone because they are full at the
# fanout limit, and a far one breaks the clock pins' slew limit.
proc add_clock_leaves {pins extent} {
    set groups [clock_groups $pins $extent]

    # Find the nets above the leaves and their depths
    set parent_nets {}
    set depth_count [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [leaf_driver [$iterm getInst]]} {
                set depth [tree_depth $net]
                lappend parent_nets [list $net $depth]
                dict incr depth_count $depth
                break
            }
        }
    }
    if {[dict size $depth_count] == 0} {
        eco_fail "no leaf buffer of $::capture_clock_port found"
    }
    set usual_depth [lindex [lsort -integer -index 1 -decreasing [lmap {depth count} $depth_count {list $depth $count}]] 0 0]
    eco_say "nets above the leaves by depth in the tree: [lsort -integer -stride 2 $depth_count], new leaves at depth $usual_depth"
    set parent_nets [lmap entry $parent_nets {expr {[lindex $entry 1] == $usual_depth ? [lindex $entry 0] : [continue]}}]

    # Add one buffer a group
    set index 0
    foreach group $groups {
        set buffer [new_inst [expr {[llength $group] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] "${::eco_prefix}clock_leaf_$index"]
        set leaf_net [new_net "${::eco_prefix}net_clock_leaf_$index"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        foreach iterm $group {
            $iterm connect $leaf_net
        }
        set middle [mean_point [lmap iterm $group {inst_centre [$iterm getInst]}]]
        set width [[$buffer getMaster] getWidth]
        $buffer setOrient R0
        $buffer setLocation [expr {int([lindex $middle 0] - $width / 2)}] [lindex $middle 1]
        $buffer setPlacementStatus PLACED
        lassign [nearest_with_room $buffer $parent_nets] best best_length
        if {$best eq "NULL"} {
            eco_fail "no net above the clock leaves has room for another leaf buffer"
        }
        [$buffer findITerm A] connect $best
        eco_say [format "clock leaf %d drives %d new registers from %s, %.1f um away" \
            $index [llength $group] [$best getName] [expr {$best_length / double($::eco_dbu)}]]
        incr index
    }

    hold_start_cells
    legalize
    free_start_cells
    return $index
}

# Read and write a chain report, one line a member, each chain from its scan input
proc read_chains {report_file} {
    set chains [dict create]
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        dict lappend chains [lindex $line 0] [lindex $line 1]
    }
    close $report
    return $chains
}

proc write_chains {chains report_file} {
    set report [open $report_file w]
    dict for {chain members} $chains {
        foreach name $members {
            puts $report "$chain $name"
        }
    }
    close $report
}

# Count a chain's flip-flops
proc flop_count {members} {
    return [llength [lsearch -all -inline -not -glob $members scan_lockup_*]]
}

# Find the cheapest slot for a register in a chain, between two capture
# clock registers, where the detour through it is shortest. Gated
# neighbours are left out because their later clock would cost hold
# buffers on the scan path.
proc best_slot {members flop capture} {
    set point [inst_centre [find_inst $flop]]
    set best ""
    for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [lindex $members [expr {$index - 1}]]
        set next [lindex $members $index]
        if {[string match scan_lockup_* $previous] || [string match scan_lockup_* $next] ||
            ![dict exists $capture $previous] || ![dict exists $capture $next]} {
            continue
        }
        set previous_point [inst_centre [find_inst $previous]]
        set next_point [inst_centre [find_inst $next]]
        set detour [expr {[gap $previous_point $point] + [gap $point $next_point] - [gap $previous_point $next_point]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $index]
        }
    }
    return $best
}

# Stitch each new register into a chain, cheapest detour first, with no
# chain growing past the shortest by more than the scan balance allows
proc stitch_registers {registers chains_in chains_out} {
    set chains [read_chains $chains_in]

    # Mark the capture clock registers
    set capture [dict create]
    dict for {chain members} $chains {
        foreach name $members {
            if {![string match scan_lockup_* $name] && [clock_port [find_inst $name]] eq $::capture_clock_port &&
                ![clock_gated [find_inst $name]]} {
                dict set capture $name 1
            }
        }
    }
    foreach name $registers {
        dict set capture $name 1
    }

    # Assign registers to chains
    set lengths [dict create]
    dict for {chain members} $chains {
        dict set lengths $chain [flop_count $members]
    }
    set flop_total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $registers]}]
    set balance_limit [expr {max(1.0, $::scan_balance * $flop_total / $::scan_chain_count)}]
    set longest_allowed [expr {[tcl::mathfunc::min {*}[dict values $lengths]] + int($balance_limit)}]
    set offers {}
    foreach flop $registers {
        dict for {chain members} $chains {
            set slot [best_slot $members $flop $capture]
            if {$slot ne ""} {
                lappend offers [list [lindex $slot 0] $flop $chain]
            }
        }
    }
    set assigned [dict create]
    foreach offer [lsort -integer -index 0 $offers] {
        lassign $offer detour flop chain
        if {[dict exists $assigned $flop] || [dict get $lengths $chain] >= $longest_allowed} {
            continue
        }
        dict set assigned $flop $chain
        dict incr lengths $chain
    }
    if {[dict size $assigned] != [llength $registers]} {
        eco_fail "[expr {[llength $registers] - [dict size $assigned]}] new registers found no chain within the balance"
    }

    # Stitch before the member that follows the slot
    dict for {flop chain} $assigned {
        set members [dict get $chains $chain]
        set index [lindex [best_slot $members $flop $capture] 1]
        set next [find_inst [lindex $members $index]]
        set inst [find_inst $flop]
        set scan_net [[$next findITerm SCD] getNet]
        [$next findITerm SCD] disconnect
        [$inst findITerm SCD] connect $scan_net
        [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
        dict set chains $chain [linsert $members $index $flop]
    }
    write_chains $chains $chains_out
    eco_say "chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flip-flops"
    return $lengths
}

# Route every net whose pins changed since pins_before, its old wires
# taken off. Call it after global_route -start_incremental and the edits.
proc route_changes {pins_before drc_report} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$::eco_block findNet $name]
            lappend changed $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set_placement_padding -masters $::padding_masters -left $::padding_sites -right $::padding_sites
    detailed_route -output_drc $drc_report -verbose 1
    return $changed
}

# Log the cells added, removed, resized and moved since eco_begin, fill
# aside, and the nets routed again. The lists are returned by kind.
proc write_change_log {log_file rerouted} {
    set before $::eco_start_cells
    set changes [dict create added {} removed {} resized {} moved {}]
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $::fill_cells} {
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set was [dict get $before $name]
        if {[lindex $was 0] ne [lindex $now 0]} {
            dict lappend changes resized $name
        } elseif {$was ne $now} {
            dict lappend changes moved $name
        }
        dict unset before $name
    }
    dict for {name was} $before {
        if {[lindex $was 0] ni $::fill_cells} {
            dict lappend changes removed $name
        }
    }

    set log [open $log_file w]
    dict for {kind names} $changes {
        eco_say "[llength $names] cells $kind"
        foreach name $names {
            puts $log "$kind $name"
        }
    }
    foreach net $rerouted {
        puts $log "rerouted [$net getName]"
    }
    close $log
    eco_say "[llength $rerouted] nets routed again"
    return $changes
}

# Index the spare field by group and kind, and note the wiring over each
# group on the via layer's metal. Pins that sat on one tie were joined on
# Metal1, under other nets' Metal2, so a pin that gets a net of its own
# needs a via to Metal2 of its own. pins gives the pins to be joined of
# each kind, spacing the via pad's clearance in um.
proc index_spares {pins spacing {via_metal Metal2}} {
    set ::eco_spares [dict create]
    set ::eco_spare_pins $pins
    set ::eco_via_spacing $spacing
    set ::eco_used_groups {}
    foreach inst [$::eco_block getInsts] {
        if {[regexp "^${::spare_prefix}g(\\d+)_(\\w+)\$" [$inst getName] -> group kind]} {
            dict set ::eco_spares $group $kind $inst
        }
    }
    if {[dict size $::eco_spares] == 0} {
        eco_fail "no spare cell named ${::spare_prefix}g*"
    }

    # Find each group's box
    set boxes [dict create]
    dict for {group cells} $::eco_spares {
        set cell_boxes [lmap inst [dict values $cells] {$inst getBBox}]
        dict set boxes $group [list [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box xMin}]] \
            [tcl::mathfunc::min {*}[lmap box $cell_boxes {$box yMin}]] \
            [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box xMax}]] \
            [tcl::mathfunc::max {*}[lmap box $cell_boxes {$box yMax}]]]
    }

    # Note the shapes and vias on the metal over each group
    set metal [[$::eco_db getTech] findLayer $via_metal]
    if {$metal eq "NULL"} {
        eco_fail "no layer $via_metal"
    }
    set ::eco_spare_wiring [dict create]
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::eco_block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [string match "${::spare_prefix}*" [$net getName]]} {
            continue
        }
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([$via getBottomLayer] ne $metal && [$via getTopLayer] ne $metal)} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $metal} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            dict for {group area} $boxes {
                if {[lindex $box 0] <= [lindex $area 2] && [lindex $box 2] >= [lindex $area 0] &&
                        [lindex $box 1] <= [lindex $area 3] && [lindex $box 3] >= [lindex $area 1]} {
                    dict lappend ::eco_spare_wiring $group [concat [list [$net getName]] $box]
                }
            }
        }
    }
    eco_say "[dict size $::eco_spares] spare groups, [dict size $::eco_spare_wiring] of them under $via_metal wiring"
    return [dict size $::eco_spares]
}

# Tell whether a spare is free: its inputs on its group's ties, and a
# gate's output open
proc spare_free {group kind} {
    set inst [dict get $::eco_spares $group $kind]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$kind ne "flop" && $net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" &&
                [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            if {![string match "${::spare_prefix}g${group}_*" [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc group_centre {group} {
    set boxes [lmap inst [dict values [dict get $::eco_spares $group]] {$inst getBBox}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

# Find a via site on a pin: a point of its shape where a via's pad, either
# way round, keeps the spacing from every noted shape
proc via_site {group inst pin} {
    set step 20
    set space [expr {round($::eco_via_spacing * $::eco_dbu)}]
    set wires [expr {[dict exists $::eco_spare_wiring $group] ? [dict get $::eco_spare_wiring $group] : {}}]
    set transform [$inst getTransform]
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set rect [$geometry getBox]
            $transform apply $rect
            set near {}
            foreach wire $wires {
                lassign $wire name x_min y_min x_max y_max
                if {$x_min < [$rect xMax] + 145 + $space && $x_max > [$rect xMin] - 145 - $space &&
                        $y_min < [$rect yMax] + 145 + $space && $y_max > [$rect yMin] - 145 - $space} {
                    lappend near [list $x_min $y_min $x_max $y_max]
                }
            }
            for {set x [$rect xMin]} {$x <= [$rect xMax]} {incr x $step} {
                for {set y [$rect yMin]} {$y <= [$rect yMax]} {incr y $step} {
                    foreach {pad_x pad_y} {100 145 145 100} {
                        set clear 1
                        foreach box $near {
                            lassign $box x_min y_min x_max y_max
                            if {$x_min < $x + $pad_x + $space && $x_max > $x - $pad_x - $space &&
                                    $y_min < $y + $pad_y + $space && $y_max > $y - $pad_y - $space} {
                                set clear 0
                                break
                            }
                        }
                        if {$clear} {
                            return [list $x $y]
                        }
                    }
                }
            }
        }
    }
    return ""
}

# Name the first pin to be joined of a kind that has no via site
proc pin_cover {group kind} {
    set inst [dict get $::eco_spares $group $kind]
    foreach pin [dict get $::eco_spare_pins $kind] {
        if {[via_site $group $inst $pin] eq ""} {
            return "$pin has no via site clear of other nets' wiring"
        }
    }
    return ""
}

# Take the free group nearest to a point that holds every kind needed, with
# a via site on every pin to be joined
proc take_spare_group {function kinds point} {
    set best ""
    set passed {}
    dict for {group cells} $::eco_spares {
        if {$group in $::eco_used_groups} {
            continue
        }
        set free 1
        foreach kind $kinds {
            if {![dict exists $cells $kind] || ![spare_free $group $kind]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set covered ""
        foreach kind $kinds {
            set cover [pin_cover $group $kind]
            if {$cover ne ""} {
                set covered "$kind $cover"
                break
            }
        }
        set length [gap [group_centre $group] $point]
        if {$covered ne ""} {
            lappend passed [list $length "group $group ($covered)"]
            continue
        }
        if {$best eq "" || $length < $best_length} {
            set best $group
            set best_length $length
        }
    }
    if {$best eq ""} {
        eco_fail "no free group holds $kinds for $function"
    }
    foreach entry [lsort -real -index 0 $passed] {
        if {[lindex $entry 0] < $best_length} {
            eco_say "$function passes over [lindex $entry 1]"
        }
    }
    lappend ::eco_used_groups $best
    eco_say [format "%s takes group %s (%s), %.1f um from its anchor" $function $best $kinds \
        [expr {$best_length / double($::eco_dbu)}]]
    return $best
}

# Move a pin to a net and log the connection. dont_touch is lifted for the
# move and set again, on the spare's own ties only; a net past the fanout
# limit stops the ECO.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets {}
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            if {![string match "${::spare_prefix}*" [$other getName]]} {
                eco_fail "net [$other getName] is dont_touch"
            }
            $other setDoNotTouch 0
            lappend held_nets $other
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    foreach other $held_nets {
        $other setDoNotTouch 1
    }
    if {![$iterm isOutputSignal] && [load_count $net] > $::eco_max_fanout} {
        eco_fail "net [$net getName] takes [load_count $net] loads"
    }
    lappend ::eco_connections [list [$inst getName] $pin [$net getName]]
}

# Tell whether a net has wiring on one of the layers
proc held_wiring {net layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set shape_layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set shape_layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $shape_layers {
            if {$layer in $layers} {
                return 1
            }
        }
    }
    return 0
}

# Take the wires off every net whose pins changed since eco_begin and return
# those nets. A metal-only change stops on a changed net with wiring on a
# held layer, a clock net or a port net.
proc take_changed_wires {held_layers} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {[dict exists $::eco_start_pins $name] && [dict get $::eco_start_pins $name] eq $pins} {
            continue
        }
        set net [$::eco_block findNet $name]
        lappend changed $net
        if {[held_wiring $net $held_layers]} {
            eco_fail "changed net $name has wiring on a held layer"
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            eco_fail "clock or port net $name changed"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $changed
}

# Turn every routed signal net but the changed ones into a special net with
# the same shapes. The router leaves special wiring alone, so no neighbour
# or clock trunk moves, which it would do to ordinary nets.
proc hold_other_nets {block changed} {
    set held {}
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
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        lappend held $net
    }
    puts "eco_route: [llength $held] nets held as special wiring, $shapes shapes"
    return $held
}

# Give the held nets back their ordinary state, without wires. Only the
# changed nets' wiring is then taken from the database.
proc release_held_nets {held} {
    foreach net $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}

# Route the changed nets from the bottom to the top layer with every other
# net held, after global routing on those layers. Route again from the wires
# while the violations fall, as the router's own advice has it for a count
# that falls too slowly, at most three times. Returns the violations left.
proc route_held {block changed bottom top drc_report} {
    set held [hold_other_nets $block $changed]
    set_routing_layers -signal $bottom-$top
    global_route -verbose
    set violations -1
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set report [open $drc_report]
        set left [regexp -all -line {^violation type} [read $report]]
        close $report
        puts "eco_route: call $call leaves $left routing violations"
        if {$left == 0 || ($violations >= 0 && $left >= $violations)} {
            set violations $left
            break
        }
        set violations $left
    }
    release_held_nets $held
    return $violations
}

# Splice the changed nets of the change log from the routed DEF into the
# DEF whose other nets are kept (scripts/def_splice.py)
proc splice_routed_nets {into routed changes out} {
    if {[catch {exec python3 scripts/def_splice.py --into $into --routed $routed --changes $changes \
            --out $out 2>@1} output]} {
        error "eco_route: the splice failed: $output"
    }
    puts $output
    return $out
}
