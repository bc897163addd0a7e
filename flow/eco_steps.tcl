# Steps of a functional ECO on the routed database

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
