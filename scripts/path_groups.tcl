# Failing setup paths by unit and cause

set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
set report_file $::env(PATHS_REPORT)
set slack_limit [expr {[info exists ::env(PATHS_SLACK_NS)] ? $::env(PATHS_SLACK_NS) : 0.0}]

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
puts "path_groups: $def_file at a core period of $::env(CORE_PERIOD) ns"

# Name the unit of an instance: its leading u_ names, two at most
proc unit_of {name} {
    set unit {}
    foreach part [split $name .] {
        if {![string match u_* $part] || [llength $unit] == 2} {
            break
        }
        lappend unit $part
    }
    if {[llength $unit] == 0} {
        return top
    }
    return [join $unit .]
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Cells that the layout flow adds to carry a net, as opposed to the logic
proc is_repair_cell {name} {
    regexp {^(load_slew|rebuffer|split|max_cap|max_length|wire|fanout|input|output|place|hold|scan_enable|sram_input)[0-9]*} $name
}

# Take the worst path into each endpoint below the slack limit, which is
# zero unless PATHS_SLACK_NS gives another
set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
if {[llength $path_ends] == 0} {
    error "path_groups: no setup endpoint below $slack_limit ns in $def_file"
}

set report [open $report_file w]
puts $report [join {slack_ns start end start_unit end_unit cause stages repair_cells max_fanout data_ns wire_ns
    repair_ns weak_ns skew_ns uncertainty_ns} \t]
set total 0.0
set groups [dict create]
foreach path_end $path_ends {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    set start_pin [get_full_name [get_property $path_end startpoint]]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set start [file dirname $start_pin]
    set end [file dirname $end_pin]
    if {$start eq "."} {
        set start $start_pin
    }
    if {$end eq "."} {
        set end $end_pin
    }

    # Walk the data path: cell stages, wires between them, repair cells
    set stages 0
    set repairs 0
    set max_fanout 0
    set wire 0.0
    set repair_delay 0.0
    set weak_delay 0.0
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set previous_arrival [$first arrival]
    set data_start $previous_arrival
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set arrival [$point arrival]
        set delay [expr {$arrival - $previous_arrival}]
        set previous_arrival $arrival
        if {[sta::pin_direction $pin] eq "input"} {
            set wire [expr {$wire + $delay}]
            continue
        }
        incr stages
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set net [$pin net]
        if {$net ne "NULL"} {
            set fanout [llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]]
            if {$fanout > $max_fanout} {
                set max_fanout $fanout
            }
        }
        if {[is_repair_cell $inst_name]} {
            incr repairs
            set repair_delay [expr {$repair_delay + $delay}]
        } elseif {[regexp {_1$} [get_property $inst ref_name]] && $delay > 0.3e-9} {
            set weak_delay [expr {$weak_delay + $delay}]
        }
    }
    set data [expr {$previous_arrival - $data_start}]
    # Take the launch clock's lateness over the capture clock's from the
    # skew that the timer reports, which also holds uncertainty less CRPR
    set uncertainty [expr {[$path_end target_clk_time] + [$path_end target_clk_delay] + [$path_end crpr] \
        - [$path_end margin] - [$path_end data_required_time]}]
    set skew [expr {[$path_end clk_skew] - $uncertainty + [$path_end crpr]}]

    # Name the cause that costs the path most, in this order
    set start_ref [get_property [get_cells -quiet $start] ref_name]
    if {[string match RM_IHPSG13_* $start_ref]} {
        set cause sram_access
    } elseif {$skew >= 0.15e-9 && $skew >= 0.5 * ($slack_limit * 1e-9 - $slack)} {
        set cause clock_skew
    } elseif {$repair_delay >= 0.2 * $data} {
        set cause fanout
    } elseif {$wire >= 0.15 * $data} {
        set cause wire_placement
    } elseif {$weak_delay >= 0.25 * $data} {
        set cause slack_given_back
    } else {
        set cause logic_depth
    }
    set key [list [unit_of $start] [unit_of $end] $cause]
    dict update groups $key group {
        if {![info exists group]} {
            set group [list 0 $slack 0.0]
        }
        lassign $group count worst sum
        set group [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
    }
    puts $report [join [list [ns $slack] $start $end [unit_of $start] [unit_of $end] $cause $stages $repairs \
        $max_fanout [ns $data] [ns $wire] [ns $repair_delay] [ns $weak_delay] [ns $skew] [ns $uncertainty]] \t]
}
close $report

# Sum the groups, the most total negative slack first
set summary [open $report_file.groups w]
puts $summary [join {endpoints worst_ns tns_ns start_unit end_unit cause} \t]
set rows [lsort -real -index 2 [lmap {key group} $groups { list {*}$group {*}$key }]]
foreach row $rows {
    lassign $row count worst sum start_unit end_unit cause
    puts $summary [join [list $count [ns $worst] [ns $sum] $start_unit $end_unit $cause] \t]
    puts "path_groups: $count endpoints, worst [ns $worst], total [ns $sum] ns, $start_unit to $end_unit, $cause"
}
close $summary
puts "path_groups: [llength $path_ends] endpoints below $slack_limit ns, worst [ns [[lindex $path_ends 0] slack]] ns,\
    total [ns $total] ns, listed in $report_file"
