# Scan chains

# Find the clock port behind each scan flip-flop
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set next NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
                set next $input
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
        set clock([$inst getName]) [clock_port [$inst findITerm CLK]]
    }
}

# Keep each synchronizer's stages together, first stage first, so that no
# chain ends on a first stage and its output feeds only the second.
set synchronizers {}
set sync_file [open $build_dir/synchronizers.txt]
while {[gets $sync_file line] >= 0} {
    lappend synchronizers [lindex $line 0]
}
close $sync_file
set members [dict create]
foreach inst $flops {
    foreach prefix $synchronizers {
        if {[string match $prefix.* [$inst getName]]} {
            dict lappend members $prefix $inst
        }
    }
}
foreach prefix $synchronizers {
    if {![dict exists $members $prefix] || [llength [dict get $members $prefix]] < 2} {
        error "scan: synchronizer $prefix has fewer than two flip-flops"
    }
}
set in_unit [dict create]
set units {}
dict for {prefix group} $members {
    set ordered {}
    set remaining $group
    while {[llength $remaining] > 0} {
        set progress 0
        foreach inst $remaining {
            set data_net [[$inst findITerm D] getNet]
            set fed_by_group 0
            foreach other $remaining {
                if {$other ne $inst && [[$other findITerm Q] getNet] eq $data_net} {
                    set fed_by_group 1
                }
            }
            if {!$fed_by_group} {
                lappend ordered $inst
                set remaining [lsearch -all -inline -not -exact $remaining $inst]
                set progress 1
                break
            }
        }
        if {!$progress} {
            error "scan: the stages of $prefix form a loop"
        }
    }
    lappend units $ordered
    foreach inst $ordered {
        dict set in_unit [$inst getName] 1
    }
}
foreach inst $flops {
    if {![dict exists $in_unit [$inst getName]]} {
        lappend units [list $inst]
    }
}

# Part the units by clock, and place each by the middle of its flip-flops
set launch_units {}
set capture_units {}
foreach unit $units {
    set domain $clock([[lindex $unit 0] getName])
    foreach inst $unit {
        if {$clock([$inst getName]) ne $domain} {
            error "scan: [$inst getName] is clocked apart from its synchronizer"
        }
    }
    set x 0
    set y 0
    foreach inst $unit {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set entry [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}] $unit]
    if {$domain eq $launch_clock_port} {
        lappend launch_units $entry
    } elseif {$domain eq $capture_clock_port} {
        lappend capture_units $entry
    } else {
        error "scan: [[lindex $unit 0] getName] has clock '$domain'"
    }
}

# Size the chains evenly, and fill the middle ones with the hclk units first
set flop_count [llength $flops]
set chain_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set target($chain) [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
    set filled($chain) 0
    set launch_part($chain) {}
    set capture_part($chain) {}
    lappend chain_order [list [expr {abs($chain - ($scan_chain_count - 1) / 2.0)}] $chain]
}
set chain_order [lmap entry [lsort -real -index 0 $chain_order] {lindex $entry 1}]
set chain_index 0
foreach entry [lsort -integer -index 1 $launch_units] {
    set unit [lindex $entry 2]
    set chain [lindex $chain_order $chain_index]
    if {$filled($chain) + [llength $unit] > $target($chain) && $chain_index + 1 < $scan_chain_count} {
        incr chain_index
        set chain [lindex $chain_order $chain_index]
    }
    lappend launch_part($chain) $entry
    incr filled($chain) [llength $unit]
}

# Cut the clk units into strips from west to east, one strip a chain
set capture_units [lsort -integer -index 0 $capture_units]
set position 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    while {$position < [llength $capture_units] &&
           ($filled($chain) < $target($chain) || $chain == $scan_chain_count - 1)} {
        set entry [lindex $capture_units $position]
        lappend capture_part($chain) $entry
        incr filled($chain) [llength [lindex $entry 2]]
        incr position
    }
}

# Order a strip up its west half and down its east half, so that both
# ends of the chain lie at the south edge near the scan pins.
proc strip_order {entries} {
    if {[llength $entries] == 0} {
        return {}
    }
    set by_x [lsort -integer -index 0 $entries]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Stitch each chain from its scan input to its scan output
set tie_master [$db findMaster [lindex $tie_high 0]]
set latch_master [$db findMaster $lockup_master]
set lockups 0
set chain_lengths {}
set chain_file [open $build_dir/reports/scan_chains.rpt w]
proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set launch_flops [strip_order $launch_part($chain)]
    set capture_flops [strip_order $capture_part($chain)]
    lappend chain_lengths [expr {[llength $launch_flops] + [llength $capture_flops]}]
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $launch_flops {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        puts $chain_file "$chain [$inst getName]"
    }
    if {[llength $launch_flops] > 0 && [llength $capture_flops] > 0} {
        set last [lindex $launch_flops end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_$chain"]
        [$tie findITerm [lindex $tie_high 1]] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
        [$latch findITerm Q] connect $previous
        puts $chain_file "$chain [$latch getName]"
        incr lockups
    }
    foreach inst $capture_flops {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        puts $chain_file "$chain [$inst getName]"
    }

    # Move the scan output off the constant that the RTL drives
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set constant_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    set dead [list $constant_net]
    while {[llength $dead] > 0} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend dead [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
close $chain_file
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
puts "scan: $scan_chain_count chains of $shortest to $longest flip-flops, $lockups lockup latches"
if {$longest - $shortest > $scan_balance * $longest} {
    error "scan: chains differ by more than [expr {100 * $scan_balance}]%"
}
