# Functional ECO on the routed release 1.2: the FLOORED counter

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports
set base_dir $::env(ECO_BASE)

# Liberty's fanout limit
set max_fanout 8

source flow/timing.tcl
read_stage $base_dir/final.odb 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]
source flow/clock_trunks.tcl
hold_clock_trunks $clock_layers

# Time the routed layout on extracted wires
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage eco1_start

# Note every cell's master and place, fill aside
remove_fillers
set before [dict create]
set start_insts {}
set is_start [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    lappend start_insts $inst
    dict set is_start [$inst getName] 1
}

# Note each net's pins, so that the nets whose pins change are routed again
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set start_pins [net_pins]

# Index the registers by their RTL names
set register [dict create]
foreach inst $start_insts {
    if {[[$inst getMaster] isSequential]} {
        dict set register [lindex [split [$inst getName] $] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::register $name]} {
        error "eco1: no register $name in the routed database"
    }
    return [dict get $::register $name]
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the routed database"
    }
    return $inst
}

global_route -start_incremental

# Add the new registers as scan flip-flops and copy their fan-in cones
source $build_dir/reports/eco1_cones.tcl
set new_insts {}
set new_nets [dict create]
set open_pins {}
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            error "eco1: net $name exists already"
        }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco1: instance $name exists already"
    }
    lappend ::new_insts $inst
    return $inst
}

# Name the registers' outputs as the RTL does and the gates' nets apart
set register_outputs [dict create]
foreach entry $eco_registers {
    lassign $entry name master pins
    dict set register_outputs [dict get $pins Q] [string map {[ \\[ ] \\]} [dict get $pins Q]]
}
proc cone_net {name} {
    if {[dict exists $::register_outputs $name]} {
        return [new_net [dict get $::register_outputs $name]]
    }
    return [new_net "eco1_net_$name"]
}

foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name master pins
    if {[lsearch -exact $eco_registers $entry] >= 0} {
        set inst [new_inst [dict get $scan_twins $master] $name]
    } else {
        set inst [new_inst $master "eco1_cell_$name"]
    }
    dict for {pin net} $pins {
        if {[dict exists $eco_boundary $net]} {
            lappend open_pins [list [$inst findITerm $pin] [dict get $eco_boundary $net]]
        } else {
            [$inst findITerm $pin] connect [cone_net $net]
        }
    }
}
puts "eco1: [llength $eco_registers] registers and [llength $eco_gates] gates copied from the patched netlist"

# Put FLOORED on the read path. Word 0x010 was unmapped, so the old read
# data there is 0 and the old error bit 1: the counter is ORed into the
# data, and the error bit is cleared for a read. The proof is the
# equivalence of the result with the patched netlist.
set word {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word [list from [list [[register "u_ahb_bridge.held_word\\\[$bit\\\]"] getName] Q] {}]
}
proc patch_gate {master name inputs output} {
    set inst [new_inst $master $name]
    foreach {pin source} $inputs {
        if {[llength $source] == 3} {
            lappend ::open_pins [list [$inst findITerm $pin] $source]
        } else {
            [$inst findITerm $pin] connect $source
        }
    }
    [$inst findITerm [lindex $output 0]] connect [lindex $output 1]
    return $inst
}
patch_gate sg13g2_nor4_1 eco1_read_word_high [list A [lindex $word 9] B [lindex $word 8] C [lindex $word 7] D [lindex $word 6]] \
    [list Y [new_net eco1_net_read_word_high]]
patch_gate sg13g2_nor4_1 eco1_read_word_middle [list A [lindex $word 5] B [lindex $word 3] C [lindex $word 2] D [lindex $word 1]] \
    [list Y [new_net eco1_net_read_word_middle]]
patch_gate sg13g2_nor2b_1 eco1_read_word_low [list A [lindex $word 0] B_N [lindex $word 4]] [list Y [new_net eco1_net_read_word_low]]
for {set group 0} {$group < 5} {incr group} {
    patch_gate sg13g2_and3_1 eco1_read_hit_$group [list A [new_net eco1_net_read_word_high] B [new_net eco1_net_read_word_middle] \
        C [new_net eco1_net_read_word_low]] [list X [new_net eco1_net_read_hit_$group]]
}

# OR the counter into each bit of the held read data
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_ahb_bridge.result_rdata\\\[$bit\\\]"]
    set data_pin [$flop findITerm D]
    set old_data [$data_pin getNet]
    $data_pin disconnect
    patch_gate sg13g2_a21o_1 eco1_read_data_$bit [list A1 [new_net eco1_net_read_hit_[expr {$bit / 8}]] \
        A2 [new_net "u_reg_file.floored\\\[$bit\\\]"] B1 $old_data] [list X [new_net eco1_net_read_data_$bit]]
    $data_pin connect [new_net eco1_net_read_data_$bit]
}

# Clear the error bit for a performed read of FLOORED: the old bit is 1
# there, and the new one is ~core_ready | write | ~armed, where the
# strobe already holds armed.
set error_flop [register u_ahb_bridge.result_error]
set error_pin [$error_flop findITerm D]
set old_error [$error_pin getNet]
$error_pin disconnect
set strobe [list anchors {} [list [list [[find_inst u_ahb_bridge.u_result_gate.u_cell] getName] GATE]]]
set core_ready [list anchors {} [list [list [[register u_ahb_bridge.core_ready_flag] getName] D]]]
set core_alive [list from [list [[register u_ahb_bridge.core_alive] getName] Q] {}]
set held_write [list from [list [[register u_ahb_bridge.held_write] getName] Q] {}]
patch_gate sg13g2_nand4_1 eco1_read_error_hit [list A [new_net eco1_net_read_hit_4] B $strobe C $core_alive D $core_ready] \
    [list Y [new_net eco1_net_read_error_hit]]
patch_gate sg13g2_o21ai_1 eco1_read_error_keep [list A1 [new_net eco1_net_read_error_hit] A2 $held_write B1 $old_error] \
    [list Y [new_net eco1_net_read_error_keep]]
patch_gate sg13g2_inv_1 eco1_read_error [list A [new_net eco1_net_read_error_keep]] [list Y [new_net eco1_net_read_error]]
$error_pin connect [new_net eco1_net_read_error]
puts "eco1: read path patched with [expr {[llength $new_insts] - [llength $eco_registers] - [llength $eco_gates]}] gates"

# Check that every new net has one driver and a load
dict for {name net} $new_nets {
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
        error "eco1: net $name has $drivers drivers and $loads loads"
    }
}

proc gap {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the start cells that a signal at the edge of the cones comes from.
# A signal with many anchors and no register behind it (clock, reset) does
# not pull the new cells anywhere.
proc source_points {token} {
    lassign $token kind source anchors
    set points {}
    if {$kind eq "from"} {
        lappend points [find_inst [lindex $source 0]]
    } elseif {[llength $anchors] <= $::max_fanout} {
        foreach anchor $anchors {
            lappend points [find_inst [lindex $anchor 0]]
        }
    }
    return [lmap inst $points {inst_centre $inst}]
}

# Place each new cell at the mean of what it connects to, the start cells
# that drive its inputs held where they are, the new cells moved together
# a few dozen times. Legalizing then finds free sites near those points.
set fixed [dict create]
foreach item $open_pins {
    lassign $item iterm token
    dict lappend fixed [[$iterm getInst] getName] {*}[source_points $token]
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $new_nets [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] ne [$inst getName] && [dict exists $is_start [[$other getInst] getName]]} {
                dict lappend fixed [$inst getName] [inst_centre [$other getInst]]
            }
        }
    }
}
set all_points [concat {*}[dict values $fixed]]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]]
set position [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    set points [list $middle]
    if {[dict exists $fixed $name] && [llength [dict get $fixed $name]] > 0} {
        set points [dict get $fixed $name]
    }
    dict set position $name [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                  [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# A new register follows its data input alone, so that it sits where its
# value is formed and the wire after it gets the whole cycle
set neighbours [dict create]
dict for {name net} $new_nets {
    set members [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [$iterm isOutputSignal]}]
    if {[llength $members] > 2 * $max_fanout} {
        continue
    }
    foreach member $members {
        lassign $member member_name drives
        if {$drives && [[[$block findInst $member_name] getMaster] isSequential]} {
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
for {set round 0} {$round < 40} {incr round} {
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
        dict set moved $name [list [expr {[tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                                   [expr {[tcl::mathop::+ 0 {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
    set position $moved
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setOrient R0
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

# Spread the new cells into the free sites by wire length, every start
# cell held, and legalize them with the padding rule
set eco_place_density 0.8
proc hold_start_cells {} {
    set ::locked {}
    foreach inst $::start_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}
proc free_start_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}
proc legalize {} {
    set_placement_padding -masters $::padding_masters -left $::padding_sites -right $::padding_sites
    detailed_placement
    global_connect
}
hold_start_cells
global_placement -density $eco_place_density -incremental
legalize
free_start_cells
set spread 0.0
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] now_x now_y
    set spread [expr {max($spread, (abs($now_x - $x) + abs($now_y - $y)) / double($dbu))}]
}
puts [format "eco1: %d new cells legalized, the farthest %.1f um from its planned point" [llength $new_insts] $spread]

# Keep the new registers' clock pins apart, for leaf buffers of their own
set clock_pins {}
set data_pins {}
foreach item $open_pins {
    set iterm [lindex $item 0]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend clock_pins $iterm
    } else {
        lappend data_pins $item
    }
}
set open_pins $data_pins

# Connect each open pin to the nearest copy of its signal that has room
# for another load: the net itself, the nets behind its buffers, or the
# nets that its anchors read.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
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
        lappend nets [[$::block findBTerm $source] getNet]
    } elseif {$kind eq "const"} {
        error "eco1: a constant at the edge of the cones is not handled"
    }
    foreach anchor $anchors {
        set net [[find_inst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
        if {[$net getNet] ne "NULL" && [$net getNet] ni $nets} {
            lappend nets [$net getNet]
        }
    }
    return $nets
}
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
set candidates [dict create]
set crowded 0
foreach item $open_pins {
    lassign $item iterm token
    if {![dict exists $candidates $token]} {
        dict set candidates $token [candidate_nets $token]
    }
    set inst [$iterm getInst]
    set best NULL
    set best_length 0
    foreach net [dict get $candidates $token] {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        set length [distance $inst $net]
        if {$best eq "NULL" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq "NULL"} {
        set best [lindex [dict get $candidates $token] 0]
        incr crowded
    }
    $iterm connect $best
}
puts "eco1: [llength $open_pins] pins joined to the routed nets, $crowded of them to a full net that repair buffers"

# Join the scan enable to the nearest scan enable net with room
set enable_nets {}
foreach inst $start_insts {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL" && $net ni $enable_nets} {
            lappend enable_nets $net
        }
    }
}
foreach entry $eco_registers {
    set inst [find_inst [lindex $entry 0]]
    set best NULL
    foreach net $enable_nets {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        set length [distance $inst $net]
        if {$best eq "NULL" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no scan enable net has room for [$inst getName]"
    }
    [$inst findITerm SCE] connect $best
}

# Find the clock port behind a register through the tree and the gates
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
                if {[[$driver getMaster] getName] in $::clock_gate_masters} {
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
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Clock the new registers from leaf buffers of their own. Every leaf net
# near the counter already carries eight registers, the fanout limit, and
# a far leaf breaks the clock pins' slew limit. Groups of at most eight
# close registers, each grown from the one farthest out, get a buffer on a net of the level above the leaves
# that has room, so that their clock arrives as their neighbours' does.
proc clock_groups {pins} {
    set groups {}
    set left $pins
    while {[llength $left] > 0} {
        set xs [lmap iterm $left {lindex [inst_centre [$iterm getInst]] 0}]
        set ys [lmap iterm $left {lindex [inst_centre [$iterm getInst]] 1}]
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap iterm $left {
            list [gap [inst_centre [$iterm getInst]] $middle] $iterm
        }]] 0 1]
        set near [lsort -integer -index 0 [lmap iterm $left {
            list [gap [inst_centre [$iterm getInst]] [inst_centre [$seed getInst]]] $iterm
        }]]
        set group {}
        foreach entry $near {
            if {[llength $group] < $::max_fanout && [lindex $entry 0] <= $::clock_group_extent * $::dbu} {
                lappend group [lindex $entry 1]
            }
        }
        lappend groups $group
        set left [lmap iterm $left {expr {$iterm in $group ? [continue] : $iterm}}]
    }
    return $groups
}
set clock_group_extent 160.0
set groups [clock_groups $clock_pins]

# Find the nets one level above the leaves of the free-running clk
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
set parent_nets {}
set depth_count [dict create]
foreach net [$block getNets] {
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

# Hang the new leaves at the depth where most leaves hang, so that their
# clock arrives about when the rest of the tree's does
set usual_depth [lindex [lsort -integer -index 1 -decreasing [lmap {depth count} $depth_count {list $depth $count}]] 0 0]
puts "eco1: nets above the leaves by depth in the tree: [lsort -integer -stride 2 $depth_count], new leaves at depth $usual_depth"
set parent_nets [lmap entry $parent_nets {expr {[lindex $entry 1] == $usual_depth ? [lindex $entry 0] : [continue]}}]

set buffer_index 0
foreach group $groups {
    set xs [lmap iterm $group {lindex [inst_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [inst_centre [$iterm getInst]] 1}]
    set buffer [new_inst [expr {[llength $group] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] eco1_clock_leaf_$buffer_index]
    set leaf_net [new_net eco1_net_clock_leaf_$buffer_index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $group {
        $iterm connect $leaf_net
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setOrient R0
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2)}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    set best NULL
    foreach net $parent_nets {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        set length [distance $buffer $net]
        if {$best eq "NULL" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no net above the clock leaves has room for another leaf buffer"
    }
    [$buffer findITerm A] connect $best
    puts [format "eco1: clock leaf %d drives %d new registers from %s, %.1f um away" \
        $buffer_index [llength $group] [$best getName] [expr {$best_length / double($dbu)}]]
    incr buffer_index
}
hold_start_cells
legalize
free_start_cells

# Read the chains, each from its scan input
set chains [dict create]
set report [open $base_dir/reports/scan_chains.rpt]
while {[gets $report line] >= 0} {
    dict lappend chains [lindex $line 0] [lindex $line 1]
}
close $report
proc flop_count {members} {
    return [llength [lsearch -all -inline -not -glob $members scan_lockup_*]]
}
proc centre {name} {
    return [inst_centre [find_inst $name]]
}

# Find the cheapest place for a new clk register in a chain: between two
# registers on the free-running clk, where the detour through it is
# shortest. Gated neighbours are left out, since their later clock would
# cost hold buffers on the scan path.
proc best_slot {members flop} {
    set point [centre $flop]
    set best ""
    for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [lindex $members [expr {$index - 1}]]
        set next [lindex $members $index]
        if {[string match scan_lockup_* $previous] || [string match scan_lockup_* $next] ||
            ![dict exists $::capture_flop $previous] || ![dict exists $::capture_flop $next]} {
            continue
        }
        set detour [expr {[gap [centre $previous] $point] + [gap $point [centre $next]] - [gap [centre $previous] [centre $next]]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $index]
        }
    }
    return $best
}
set capture_flop [dict create]
dict for {chain members} $chains {
    foreach name $members {
        if {![string match scan_lockup_* $name] && [clock_port [find_inst $name]] eq $capture_clock_port &&
            ![clock_gated [find_inst $name]]} {
            dict set capture_flop $name 1
        }
    }
}
foreach entry $eco_registers {
    dict set capture_flop [lindex $entry 0] 1
}

# Give each new register to a chain, cheapest detour first. No chain grows
# past the shortest by more than the specification's balance allows.
set lengths [dict create]
dict for {chain members} $chains {
    dict set lengths $chain [flop_count $members]
}
set flop_total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $eco_registers]}]
set balance_limit [expr {max(1.0, $scan_balance * $flop_total / $scan_chain_count)}]
set offers {}
foreach entry $eco_registers {
    set flop [lindex $entry 0]
    dict for {chain members} $chains {
        lappend offers [list [lindex [best_slot $members $flop] 0] $flop $chain]
    }
}
set longest_allowed [expr {[tcl::mathfunc::min {*}[dict values $lengths]] + int($balance_limit)}]
set assigned [dict create]
foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer detour flop chain
    if {[dict exists $assigned $flop] || [dict get $lengths $chain] >= $longest_allowed} {
        continue
    }
    dict set assigned $flop $chain
    dict incr lengths $chain
}
if {[dict size $assigned] != [llength $eco_registers]} {
    error "eco1: [expr {[llength $eco_registers] - [dict size $assigned]}] new registers found no chain within the balance"
}

# Stitch each new register in before the chain member that follows its slot
dict for {flop chain} $assigned {
    set members [dict get $chains $chain]
    set index [lindex [best_slot $members $flop] 1]
    set next [find_inst [lindex $members $index]]
    set inst [find_inst $flop]
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set chains $chain [linsert $members $index $flop]
}
set chain_file [open $build_dir/reports/scan_chains.rpt w]
dict for {chain members} $chains {
    foreach name $members {
        puts $chain_file "$chain $name"
    }
}
close $chain_file
puts "eco1: chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flip-flops"

# Take the wires off every net whose pins changed, and route those nets
proc route_changes {pins_before report} {
    set changed {}
    set now [net_pins]
    dict for {name pins} $now {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            set net [$::block findNet $name]
            lappend changed $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set_placement_padding -masters $::padding_masters -left $::padding_sites -right $::padding_sites
    detailed_route -output_drc $report -verbose 1
    return $changed
}
set rerouted [route_changes $start_pins $build_dir/reports/eco1_drc.rpt]
puts "eco1: [llength $rerouted] nets routed"

# Time the patched layout on extracted wires
extract_parasitics -for_timing
report_stage eco1_patch

# Repair what the patch broke, every start cell held in size and place,
# and route and extract again, until every path keeps the flow's setup
# margin and no hold fails, or three rounds are done. The SRAM inputs' extra hold margin of the flow stays off: the
# patch reaches no SRAM, and the routed release's own SRAM inputs lie
# inside that margin, so that the repair would otherwise rework paths that
# the patch never touched.
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene {slow fast shift_slow shift_fast} {
        set setup [expr {min($setup, [sta::worst_slack -max -scene $scene])}]
        set hold [expr {min($hold, [sta::worst_slack -min -scene $scene])}]
    }
    return [list $setup $hold]
}
# The new paths are repaired to 0.4 ns, twice the flow's margin: on the
# comparator's long wires the sign-off's maximum-RC corner read 0.24 ns
# less than the flow's extraction. Every start path keeps at least that
# slack, so the repair still reaches the new paths alone.
set eco_setup_margin 0.4
for {set round 1} {$round <= 3} {incr round} {
    lassign [worst_slacks] worst_setup worst_hold
    if {$worst_setup >= $setup_margin && $worst_hold >= 0} {
        break
    }
    set pins_before_repair [net_pins]
    set cells_before_repair [llength [$block getInsts]]
    global_route -start_incremental
    hold_start_cells
    foreach inst $start_insts {
        $inst setDoNotTouch 1
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize
    foreach inst $start_insts {
        $inst setDoNotTouch 0
    }
    free_start_cells
    set repaired [expr {[llength [$block getInsts]] - $cells_before_repair}]
    set rerouted_repair [route_changes $pins_before_repair $build_dir/reports/eco1_drc.rpt]
    puts "eco1: repair round $round added $repaired cells and routed [llength $rerouted_repair] nets"
    foreach net $rerouted_repair {
        if {$net ni $rerouted} {
            lappend rerouted $net
        }
    }
    extract_parasitics -for_timing
    report_stage eco1_repair$round
}

# Cure any antenna that the new wires make
if {[check_antennas] > 0} {
    set pins_before_diodes [net_pins]
    global_route -start_incremental
    hold_start_cells
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    legalize
    free_start_cells
    route_changes $pins_before_diodes $build_dir/reports/eco1_drc.rpt
}
set report [open $build_dir/reports/eco1_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

# Fill the rows again
filler_placement $fill_cells
global_connect
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/eco1_legality.rpt} placement_message]

# Log what changed against the routed release 1.2
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend resized $name
    } elseif {$was ne $now} {
        lappend moved $name
    }
    dict unset before $name
}
set removed [dict keys $before]
set log [open $build_dir/reports/eco1_changes.rpt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts "eco1: [llength $names] cells $kind"
    foreach name $names {
        puts $log "$kind $name"
    }
}
foreach net $rerouted {
    puts $log "rerouted [$net getName]"
}
close $log
puts "eco1: [llength $rerouted] nets routed again, $violations violations left"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Time the extracted layout in both modes at both corners
extract_parasitics -for_timing
report_stage eco1

if {$placement_fault} {
    error "eco1: illegal placement: $placement_message"
}
if {$violations > 0} {
    error "eco1: $violations routing violations left"
}
if {[llength $removed] + [llength $moved] > 0} {
    error "eco1: [llength $removed] start cells removed and [llength $moved] moved"
}
