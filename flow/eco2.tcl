# Metal-only ECO: FREEZE_ALL from spare cells

source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/eco_steps.tcl
source $build_dir/reports/eco2_nets.tcl
file mkdir $build_dir/reports

read_db $::env(ECO_BASE)/final.odb
eco_begin $eco2_prefix $tie_max_fanout 1

# Index the spare field by group and kind
set groups [dict create]
foreach inst [$eco_block getInsts] {
    if {[regexp "^${spare_prefix}g(\\d+)_(\\w+)\$" [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
eco_say "[dict size $groups] spare groups"

# A spare is free while its inputs sit on its group's ties and a gate's
# output is open
proc spare_free {group kind} {
    set inst [dict get $::groups $group $kind]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$kind ne "flop" && $net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            if {![string match "${::spare_prefix}g${group}_*" [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc group_centre {group} {
    set boxes [lmap inst [dict values [dict get $::groups $group]] {$inst getBBox}]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

# Note the Metal2 wiring and vias over the spare groups. Pins that sat on
# one tie were joined on Metal1, under other nets' Metal2, and a pin that
# gets a net of its own needs a via to Metal2 of its own.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set group_boxes {}
dict for {group cells} $groups {
    set boxes [lmap inst [dict values $cells] {$inst getBBox}]
    dict set group_boxes $group [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
set group_metal2 [dict create]
set walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$eco_block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match "${spare_prefix}*" [$net getName]]} {
        continue
    }
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || ([$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2)} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $metal2} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict for {group area} $group_boxes {
            if {[lindex $box 0] <= [lindex $area 2] && [lindex $box 2] >= [lindex $area 0] &&
                    [lindex $box 1] <= [lindex $area 3] && [lindex $box 3] >= [lindex $area 1]} {
                dict lappend group_metal2 $group [concat [list [$net getName]] $box]
            }
        }
    }
}

# Find a via site on a pin: a point of the pin's shape where a via's
# Metal2 pad, either way round, keeps the spacing from every held Metal2
# shape
proc via_site {group inst pin} {
    set step 20
    set space [expr {round($::eco2_metal2_spacing * $::eco_dbu)}]
    set wires [expr {[dict exists $::group_metal2 $group] ? [dict get $::group_metal2 $group] : {}}]
    set iterm [$inst findITerm $pin]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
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

# Name the first joined pin of a kind that has no via site
proc pin_cover {group kind} {
    set inst [dict get $::groups $group $kind]
    foreach pin [dict get $::eco2_pins $kind] {
        if {[via_site $group $inst $pin] eq ""} {
            return "$pin has no via site clear of other nets' Metal2"
        }
    }
    return ""
}

# Take the free group nearest to a point that holds every kind needed,
# with no other net's Metal2 over the pins to be joined
proc take_group {function kinds point} {
    set best ""
    set passed {}
    dict for {group cells} $::groups {
        if {$group in $::used_groups} {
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
        lassign [group_centre $group] x y
        set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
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
    lappend ::used_groups $best
    eco_say [format "%s takes group %s (%s), %.1f um from its anchor" $function $best $kinds \
        [expr {$best_length / double($::eco_dbu)}]]
    return $best
}
set used_groups {}

# Locate pins and drivers
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    eco_fail "net [$net getName] has no driver cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc anchor {insts} {
    return [mean_point [lmap inst $insts {centre $inst}]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is open"
    }
    return $net
}

# Move a pin to a net and log it. A net that would pass the fanout
# limit stops the ECO.
set connections {}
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
    lappend ::connections [list [$inst getName] $pin [$net getName]]
}

# Tell whether a net has wiring on a layer that the ECO holds
set held_metals [lsearch -all -inline -regexp $eco2_held_layers {Metal}]
proc held_wiring {net} {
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
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $::held_metals} {
                return 1
            }
        }
    }
    return 0
}

# Find the nets of the change by the registers that drive them
set init_register [register u_reg_file.init_cmd]
set read_register [register {u_ahb_bridge.result_rdata\[9\]}]
set freeze_register [register u_beam_in.smp_freeze]
set wdata_register [register {u_ahb_bridge.held_wdata\[9\]}]

proc named_net {name} {
    set net [$::eco_block findNet [string map {[ \[ ] \]} $name]]
    if {$net eq "NULL"} {
        eco_fail "no net $name in the routed database"
    }
    return $net
}
set enable_nets [lmap name $eco2_enable_nets {named_net $name}]
set address_nets [lmap name $eco2_address_nets {named_net $name}]
set read_old [pin_net $read_register D]
set freeze_old [pin_net $freeze_register D]

# Trace the synchronized core reset from the INIT register up its buffers
set reset_root [pin_net $init_register RESET_B]
while {[string match sg13g2_buf_* [[[driver $reset_root] getMaster] getName]]} {
    set reset_root [pin_net [driver $reset_root] A]
}
if {[llength [$reset_root getBTerms]] > 0} {
    eco_fail "the reset of the register file comes from a port"
}
set reset_driver [driver $reset_root]
eco_say "synchronized core reset from [$reset_driver getName]"

# Register: the group nearest the write enable. Its Q net, which goes on
# to the next register's scan input, carries FREEZE_ALL.
set register_group [take_group register [dict get $eco2_functions register] \
    [anchor [lmap net $enable_nets {driver $net}]]]
set flop [dict get $groups $register_group flop]
set register_mux [dict get $groups $register_group mux2]
set state [pin_net $flop Q]
if {[llength [$state getBTerms]] > 0} {
    eco_fail "[$flop getName] drives a port"
}

lassign [nearest_with_room $register_mux $enable_nets] enable
lassign [nearest_with_room $register_mux [candidate_nets [list from [list [$wdata_register getName] Q] {}]]] wdata
lassign [nearest_with_room $flop [candidate_nets [list from [list [$reset_driver getName] X] {}]]] reset
foreach {name net} [list enable $enable {write data} $wdata reset $reset] {
    if {$net eq "NULL"} {
        eco_fail "no copy of the $name has room"
    }
}
set next [new_net ${eco2_prefix}freeze_all_next]
set freeze_all $state
join_pin $register_mux S $enable
join_pin $register_mux A1 $wdata
join_pin $register_mux A0 $state
join_pin $register_mux X $next
join_pin $flop D $next
join_pin $flop RESET_B $reset

# Read data: cut one input of the last OR gate before the read register
# and OR in the decoded address AND FREEZE_ALL there, so that the gate's
# own output net keeps its wiring
set read_gate [driver $read_old]
if {![string match sg13g2_or* [[$read_gate getMaster] getName]]} {
    eco_fail "bit 9 of the read data comes from [[$read_gate getMaster] getName], not an OR gate"
}
set read_group [take_group read [dict get $eco2_functions read] \
    [anchor [list $read_gate [driver [lindex $address_nets 0]]]]]
set read_and_or [dict get $groups $read_group aoi21]
set read_inverter [dict get $groups $read_group inv]
set read_term ""
foreach iterm [$read_gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [held_wiring $net]} {
        continue
    }
    set length [distance $read_and_or $net]
    if {$read_term eq "" || $length < $read_length} {
        set read_term $iterm
        set read_length $length
    }
}
if {$read_term eq ""} {
    eco_fail "every input of [$read_gate getName] has wiring on a held layer"
}
set read_old [$read_term getNet]
lassign [nearest_with_room $read_and_or $address_nets] address
if {$address eq "NULL"} {
    eco_fail "no copy of the decoded address has room"
}
set read_low [new_net ${eco2_prefix}control_rdata9_n]
set read_new [new_net ${eco2_prefix}control_rdata9]
join_pin $read_and_or A1 $address
join_pin $read_and_or A2 $freeze_all
join_pin $read_and_or B1 $read_old
join_pin $read_and_or Y $read_low
join_pin $read_inverter A $read_low
join_pin $read_inverter Y $read_new
join_pin $read_gate [[$read_term getMTerm] getName] $read_new

# Freeze decision: OR FREEZE_ALL into the freeze bit that its register
# takes, in the group nearest the old bit's gate and the register
set freeze_group [take_group freeze [dict get $eco2_functions freeze] \
    [anchor [list [driver $freeze_old] $freeze_register]]]
set freeze_nor [dict get $groups $freeze_group nor2]
set freeze_inverter [dict get $groups $freeze_group inv]
set freeze_low [new_net ${eco2_prefix}smp_freeze_n]
set freeze_new [new_net ${eco2_prefix}smp_freeze]
join_pin $freeze_nor A $freeze_old
join_pin $freeze_nor B $freeze_all
join_pin $freeze_nor Y $freeze_low
join_pin $freeze_inverter A $freeze_low
join_pin $freeze_inverter Y $freeze_new
join_pin $freeze_register D $freeze_new
check_new_nets

# Take the wires off every net whose pins changed
set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $eco_start_pins $name] || [dict get $eco_start_pins $name] ne $pins} {
        set net [$eco_block findNet $name]
        lappend changed $net
        if {[held_wiring $net]} {
            eco_fail "changed net $name has wiring on a held layer"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            eco_fail "clock or port net $name changed"
        }
    }
}

# Log the change: cells, spare cells used, connections and nets
set changes [write_change_log $build_dir/reports/eco2_changes.rpt $changed]
foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]] > 0} {
        eco_fail "cells $kind, which a metal-only change cannot do"
    }
}
set log [open $build_dir/reports/eco2_changes.rpt a]
foreach {group kinds} [list $register_group [dict get $eco2_functions register] $read_group [dict get $eco2_functions read] \
        $freeze_group [dict get $eco2_functions freeze]] {
    foreach kind $kinds {
        puts $log "used [[dict get $groups $group $kind] getName] group $group kind $kind"
    }
}
foreach connection $connections {
    puts $log "connected [lindex $connection 0]/[lindex $connection 1] [lindex $connection 2]"
}
close $log
foreach net $changed {
    eco_say [format "%-32s %d loads" [$net getName] [load_count $net]]
}

write_def $build_dir/eco2_patched.def
