# Causes of the back end's buffers and delay cells

source flow/settings.tcl

set def_file $::env(CAUSES_DEF)
set report_file $::env(CAUSES_REPORT)
set row_count 25

foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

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

set report [open $report_file w]
proc say {text} {
    global report
    puts $report $text
    puts "causes: $text"
}

read_def $def_file
set block [ord::get_db_block]

# Trace each repair buffer back to the driver of its tree
set repair_stems {input output fanout load_slew max_cap max_length rebuffer split}
set by_root [dict create]
set by_stem [dict create]
set repair_total 0
foreach inst [$block getInsts] {
    set stem [name_stem [$inst getName]]
    if {$stem ni $repair_stems} {
        continue
    }
    incr repair_total
    dict incr by_stem $stem
    set current $inst
    set root "unknown"
    for {set hop 0} {$hop < 200} {incr hop} {
        set input_net ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
                break
            }
        }
        if {$input_net eq "" || $input_net eq "NULL"} {
            break
        }
        set driver ""
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set root "port [$input_net getName]"
            break
        }
        if {[name_stem [$driver getName]] in $repair_stems} {
            set current $driver
            continue
        }
        set root "[[$driver getMaster] getName] [$driver getName]"
        break
    }
    dict incr by_root $root
}
say "layout $def_file: $repair_total repair buffers on [dict size $by_root] trees"
dict for {stem count} $by_stem {
    say [format "  stem %-10s %6d" $stem $count]
}
set rows [lsort -integer -decreasing -stride 2 -index 1 $by_root]
set shown 0
foreach {root count} [lrange $rows 0 [expr {2 * $row_count - 1}]] {
    say [format "  %6d  %s" $count $root]
    incr shown $count
}
say [format "  %6d  on the other %d trees" [expr {$repair_total - $shown}] [expr {[dict size $by_root] - min($row_count, [dict size $by_root])}]]

# Sort the hold delay cells by the pin that their chain ends on
set by_end [dict create]
set by_master [dict create]
set hold_total 0
foreach inst [$block getInsts] {
    if {[name_stem [$inst getName]] ne "hold"} {
        continue
    }
    incr hold_total
    dict incr by_master [[$inst getMaster] getName]
    set current $inst
    for {set hop 0} {$hop < 50} {incr hop} {
        set output_net ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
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
        break
    }
}
say "layout $def_file: $hold_total hold delay cells"
dict for {master count} $by_master {
    say [format "  cell %-22s %6d" $master $count]
}
foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $by_end] {
    say [format "  ends on %-24s %6d" $kind $count]
}
close $report
if {$repair_total == 0 && $hold_total == 0} {
    error "causes: no repair or hold cell found in $def_file"
}
