# Clock tree

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports

source flow/timing.tcl
read_stage $build_dir/place.odb 0
set block [ord::get_db_block]
source flow/cell_log.tcl
cell_log_start cts

# Keep the trunk on the clock layers and estimate it there. Nets that reach
# a register or SRAM clock pin may leave them for the last hop.
set_routing_layers -signal $signal_layers -clock [join $clock_layers -]
set_wire_rc -clock -layers [lreverse $clock_layers]

# Build both trees from their south pins
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer -apply_ndr none
cell_log_step clock_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take each SRAM clock the offset ahead of the registers' mean arrival at
# the slow corner. The tree builder ignores clock latencies set on pins, so
# each SRAM clock gate is moved up the tree to the deepest net that is early
# enough and has room for one more load, and buffers ahead of its clock pin
# make up the rest.
proc register_mean_arrival {clock_name} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_register_clock"] {
        if {[get_property [get_property $pin instance] ref_name] eq $::macro_master} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}
set register_mean [register_mean_arrival clk]
set sram_target [expr {$register_mean - $sram_clock_offset}]
set tolerance 0.04
foreach clock_pin [lmap pin [get_pins */A_CLK] {get_full_name $pin}] {
    set gate_output [get_pins -of_objects [get_nets -of_objects [get_pins $clock_pin]] -filter "direction == output"]
    set gate [get_full_name [get_property $gate_output instance]]
    set gate_clock [$block findITerm $gate/CLK]

    # Climb from the gate's own net while the SRAM comes too late
    set net [$gate_clock getNet]
    while {[late_arrival $clock_pin] > $sram_target + $tolerance} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
        if {$loads < $clock_cluster_size} {
            $gate_clock disconnect
            $gate_clock connect $net
            estimate_parasitics -placement
        }
    }
    set chosen [$gate_clock getNet]

    # Delay the gate's clock pin up to the target
    set buffers 0
    while {[late_arrival $clock_pin] < $sram_target - $tolerance && $buffers < 8} {
        insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $gate/CLK] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        estimate_parasitics -placement
        incr buffers
    }
    puts [format "cts: %s on %s with %d buffers, %.3f ns ahead of the registers" $clock_pin \
        [$chosen getName] $buffers [expr {$register_mean - [late_arrival $clock_pin]}]]
}

cell_log_step sram_clock

# Hold each SRAM's pin registers the read lag behind its clock, so that a
# slow read lands before they capture it. Their clock gate hangs on the
# SRAM's own branch of the tree, so that the derates of the read path fall
# only on the two gates and what lies below them. It moves up the branch
# while the lag stays over its target, and buffers ahead of it make up the
# rest.
proc sta_pin {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
proc read_lag {macro registers} {
    set earliest [lindex [lsort -real [lmap register $registers {
        get_property [sta_pin [$register findITerm CLK]] arrival_max_rise
    }]] 0]
    return [expr {$earliest - [get_property [sta_pin [$macro findITerm A_CLK]] arrival_max_rise]}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc net_loads {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# Take out the tree buffers that a moved gate leaves without loads
proc drop_idle_buffers {net} {
    set dropped 0
    while {[net_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
        incr dropped
    }
    return $dropped
}

if {$sram_read_lag > 0} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set registers {}
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    lappend registers [$load getInst]
                }
            }
        }
        set registers [lsort -unique $registers]

        # Climb from the registers' clock pins through the tree to their gate
        set gates {}
        foreach register $registers {
            set net [[$register findITerm CLK] getNet]
            while {1} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [$driver findITerm GCLK] ne "NULL" || [$driver findITerm A] eq "NULL"} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            if {$driver eq "NULL" || [$driver findITerm GCLK] eq "NULL"} {
                error "cts: [$register getName] reads [$macro getName] behind no clock gate"
            }
            lappend gates [$driver getName]
        }
        set gates [lsort -unique $gates]
        if {[llength $gates] != 1} {
            error "cts: the pin registers of [$macro getName] stand behind [llength $gates] clock gates"
        }
        set gate [lindex $gates 0]
        set gate_clock [$block findITerm $gate/CLK]

        # Hang the gate on the net of the SRAM's clock gate
        set macro_gate [net_driver [[$macro findITerm A_CLK] getNet]]
        set net [[$macro_gate findITerm CLK] getNet]
        set dropped 0
        if {[net_loads $net] < $clock_cluster_size} {
            set left [$gate_clock getNet]
            $gate_clock disconnect
            $gate_clock connect $net
            set dropped [drop_idle_buffers $left]
            estimate_parasitics -placement
        }

        # Move it up the branch while the lag stays over the target
        while {[read_lag $macro $registers] > $sram_read_lag + $tolerance} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
                break
            }
            set net [[$driver findITerm A] getNet]
            if {[net_loads $net] < $clock_cluster_size} {
                $gate_clock disconnect
                $gate_clock connect $net
                estimate_parasitics -placement
            }
        }
        set chosen [$gate_clock getNet]

        set buffers 0
        while {[read_lag $macro $registers] < $sram_read_lag && $buffers < 8} {
            insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $gate/CLK] \
                -buffer_name sram_read_delay -net_name sram_read_delay
            estimate_parasitics -placement
            incr buffers
        }
        puts [format "cts: %d pin registers of %s behind %s on %s with %d buffers, %.3f ns after its clock, %d tree buffers dropped" \
            [llength $registers] [$macro getName] $gate [$chosen getName] $buffers [read_lag $macro $registers] $dropped]
    }
    cell_log_step sram_read_lag
}

# Hold the trunk nets to the clock layers
source flow/clock_trunks.tcl
puts "cts: [hold_clock_trunks $clock_layers] trunk nets held to [join $clock_layers { and }]"

# Time the port budgets from the built tree
read_modes 1
estimate_parasitics -placement
report_clock_latency > $build_dir/reports/cts_latency.rpt

# Repair setup, then hold with more margin into the SRAM inputs, in both
# modes at both corners. Setup is repaired to a smaller margin here than
# later, since the global routes read better than these estimates did in
# every trial (run r25).
repair_setup $clock_tree_setup_margin
cell_log_step cts_setup
hold_sram_margin
repair_hold
cell_log_step cts_hold
read_modes 1
global_connect

# Legalize with the padding rule
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/cts_legality.rpt} placement_message]

# Report timing in both modes at both corners
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_stage cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

if {$placement_fault} {
    error "cts: illegal placement: $placement_message"
}
