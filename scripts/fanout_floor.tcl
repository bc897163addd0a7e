# Least fanout buffers of a netlist

source flow/settings.tcl

set report_file $::env(CAUSES_REPORT)

foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

set report [open $report_file w]
proc say {text} {
    global report
    puts $report $text
    puts "fanout: $text"
}

# Remove the buffers, then count what the fanout limit needs again
set netlist_file $::env(CAUSES_NETLIST)
read_verilog $netlist_file
link_design $design_top
set synthesis_buffers [llength [get_cells -quiet -filter "is_buffer == true" *]]
remove_buffers
set fanout_limit 8
set groups [dict create clock 0 tie 0 reset 0 data 0]
set group_nets [dict create clock 0 tie 0 reset 0 data 0]
set clock_nets [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK] {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set reset_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr reset_loads
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads <= $fanout_limit} {
        continue
    }
    set needed [expr {($loads - $fanout_limit + $fanout_limit - 2) / ($fanout_limit - 1)}]
    set driver_master ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[dict exists $clock_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        set group clock
    } elseif {[string match sg13g2_tie* $driver_master]} {
        set group tie
    } elseif {$reset_loads * 2 > $loads} {
        set group reset
    } else {
        set group data
    }
    dict incr groups $group $needed
    dict incr group_nets $group
}
say "synthesized netlist: $synthesis_buffers buffers, fanout limit $fanout_limit"
foreach group {data reset clock tie} {
    say [format "  least fanout buffers, %-6s %6d on %5d nets" $group [dict get $groups $group] [dict get $group_nets $group]]
}

close $report

