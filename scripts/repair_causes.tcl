# Causes of the back end's buffers and delay cells

source flow/settings.tcl

set def_file $::env(CAUSES_DEF)
set report_file $::env(CAUSES_REPORT)
set log_files $::env(CAUSES_LOGS)
set fanout_limit 8
set row_count 12

foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}

set report [open $report_file w]
proc say {text} {
    puts $::report $text
    puts "causes: $text"
}
proc fail {text} {
    say "FAIL $text"
    incr ::failures
}
set failures 0

proc name_stem {name} {
    if {[regexp {^([A-Za-z_]+?)\d+$} $name -> stem]} {
        return $stem
    }
    return ""
}

proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    regsub {\[.*} $pin "" pin
    if {[[$inst getMaster] isBlock]} {
        return "SRAM $pin"
    }
    return "[[$inst getMaster] getName] $pin"
}

# Read the step that added each cell
set step_of [dict create]
foreach log_file $log_files {
    if {![file exists $log_file]} {
        fail "step log $log_file is missing"
        continue
    }
    set stream [open $log_file]
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3} {
            fail "unread line in $log_file: $line"
            continue
        }
        lassign $line step master name
        dict set step_of $name $step
    }
    close $stream
}
say "step logs: [dict size $step_of] added cells in [llength $log_files] files"

read_def $def_file
set block [ord::get_db_block]

set repair_stems {input output fanout load_slew max_cap max_length rebuffer split scan_enable_ sram_input}
proc is_repair {inst} {
    return [expr {[name_stem [$inst getName]] in $::repair_stems}]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Walk each repair cell up to the net that its tree serves: the first net
# not driven by a repair cell
set tree_of [dict create]
set trees [dict create]
foreach inst [$block getInsts] {
    if {![is_repair $inst]} {
        continue
    }
    set current $inst
    set root_net NULL
    for {set hop 0} {$hop < 200} {incr hop} {
        set net [input_net $current]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_repair $driver]} {
            set current $driver
            continue
        }
        set root_net $net
        break
    }
    if {$root_net eq "NULL"} {
        fail "repair cell [$inst getName] has no input net"
        continue
    }
    dict set tree_of [$inst getName] [$root_net getName]
    dict lappend trees [$root_net getName] $inst
}

# Count each tree's loads past its repair cells, and how many of them are
# reset pins
proc tree_loads {root_net} {
    set loads 0
    set resets 0
    set nets [list $root_net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repair $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
                continue
            }
            incr loads
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr resets
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
    }
    return [list $loads $resets]
}

# Give each repair cell one cause: the port buffer itself, the tree of
# scan_en or of a reset, timing repair, the least buffers that the fanout
# limit needs on its tree, or slew and capacitance beyond that. Timing-
# driven placement buffers every net for timing as well as for the limits,
# so its cells beyond a tree's floor count as timing repair.
set causes {ports scan_en resets fanout_limit slew_and_cap timing}
foreach cause $causes {
    set by_cause($cause) 0
}
set by_step [dict create]
set unlogged 0
set over_floor {}
dict for {root_name members} $trees {
    set root_net [$block findNet $root_name]
    lassign [tree_loads $root_net] loads resets
    set floor [expr {$loads > $fanout_limit ? ($loads - 2) / ($fanout_limit - 1) : 0}]
    set design_cells 0
    foreach inst $members {
        set name [$inst getName]
        if {![dict exists $step_of $name]} {
            incr unlogged
            continue
        }
        set step [dict get $step_of $name]
        dict incr by_step $step
        if {[name_stem $name] in {input output}} {
            incr by_cause(ports)
        } elseif {$root_name eq $scan_enable_port || [$root_net getBTerms] ne "" && [[lindex [$root_net getBTerms] 0] getName] eq $scan_enable_port} {
            incr by_cause(scan_en)
        } elseif {$resets * 2 > $loads} {
            incr by_cause(resets)
        } elseif {[string match *_setup $step]} {
            incr by_cause(timing)
        } elseif {$design_cells < $floor} {
            incr by_cause(fanout_limit)
            incr design_cells
        } elseif {$step eq "timed_placement"} {
            incr by_cause(timing)
        } else {
            incr by_cause(slew_and_cap)
            incr design_cells
        }
    }
    if {[llength $members] > $floor + 2} {
        lappend over_floor [list [expr {[llength $members] - $floor}] $root_name [llength $members] $floor $loads]
    }
}
if {$unlogged > 0} {
    fail "$unlogged repair cells that no step log names"
}

set repair_total [dict size $tree_of]
say "layout $def_file: $repair_total repair buffers and inverters on [dict size $trees] trees"
foreach cause $causes {
    say [format "  cause %-14s %6d" $cause $by_cause($cause)]
}
foreach {step count} [lsort -stride 2 -index 0 $by_step] {
    say [format "  step %-15s %6d" $step $count]
}

# Show the trees with the most cells above their fanout floor
say "trees furthest above their fanout floor (cells above, net, cells, floor, loads):"
foreach row [lrange [lsort -integer -decreasing -index 0 $over_floor] 0 [expr {$row_count - 1}]] {
    say [format "  %6d  %-48s %6d %6d %6d" {*}$row]
}
set scan_tree [expr {[dict exists $trees $scan_enable_port] ? [llength [dict get $trees $scan_enable_port]] : 0}]
if {$scan_tree > 0} {
    lassign [tree_loads [$block findNet $scan_enable_port]] loads resets
    say [format "  scan_en tree: %d cells for %d loads, floor %d" $scan_tree $loads [expr {($loads - 2) / ($fanout_limit - 1)}]]
}

# Sort the hold delay cells by the pin that their chain ends on
set by_end [dict create]
set by_master [dict create]
set chains_by_pin [dict create]
set hold_total 0
foreach inst [$block getInsts] {
    if {[name_stem [$inst getName]] ne "hold"} {
        continue
    }
    incr hold_total
    if {![dict exists $step_of [$inst getName]]} {
        incr unlogged_hold
    } else {
        dict incr by_step_hold [dict get $step_of [$inst getName]]
    }
    dict incr by_master [[$inst getMaster] getName]
    set current $inst
    for {set hop 0} {$hop < 50} {incr hop} {
        set output_net [output_net $current]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [name_stem [[[lindex $loads 0] getInst] getName]] eq "hold"} {
            set current [[lindex $loads 0] getInst]
            continue
        }
        foreach kind [lsort -unique [lmap iterm $loads {pin_kind $iterm}]] {
            dict incr by_end $kind
        }
        if {[llength [$output_net getBTerms]] > 0} {
            dict incr by_end "output port"
        }
        foreach iterm $loads {
            dict incr chains_by_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        break
    }
}
say "layout $def_file: $hold_total hold delay cells"
if {[info exists unlogged_hold]} {
    fail "$unlogged_hold hold cells that no step log names"
}
if {[info exists by_step_hold]} {
    foreach {step count} [lsort -stride 2 -index 0 $by_step_hold] {
        say [format "  step %-22s %6d" $step $count]
    }
}
dict for {master count} $by_master {
    say [format "  cell %-22s %6d" $master $count]
}
foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $by_end] {
    say [format "  ends on %-24s %6d" $kind $count]
}

# Cells per delayed pin, by the pin's kind
set per_pin [dict create]
dict for {pin cells} $chains_by_pin {
    set inst [$block findInst [file dirname $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "SRAM [regsub {\[.*} [file tail $pin] {}]" : "register and logic"}]
    dict set per_pin $kind $cells [expr {[dict exists $per_pin $kind $cells] ? [dict get $per_pin $kind $cells] + 1 : 1}]
}
dict for {kind counts} $per_pin {
    set text {}
    foreach cells [lsort -integer [dict keys $counts]] {
        lappend text "[dict get $counts $cells] pins with $cells"
    }
    say "  $kind: [join $text {, }]"
}
close $report

if {$repair_total == 0 && $hold_total == 0} {
    error "causes: no repair or hold cell found in $def_file"
}
if {$failures > 0} {
    error "causes: $failures checks failed"
}
