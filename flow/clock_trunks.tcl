# Clock trunk nets

source $::env(PNR_HOOKS)

# Tell a tree buffer or inverter by its one signal input and one output
proc is_tree_repeater {master} {
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Hold every clock net above the leaf buffers to the clock layers: each net
# that drives a tree buffer, whatever else it drives, and each that reaches
# no register, clock gate or SRAM. A net that carries an SRAM clock gate
# moved up the tree beside tree buffers is a trunk net too.
proc hold_clock_trunks {layers} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sink 0
        set repeater 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set sink 1
            } elseif {[is_tree_repeater $master]} {
                set repeater 1
            }
        }
        if {$repeater || !$sink} {
            hold_net_layers [$net getName] $layers
            incr count
        }
    }
    return $count
}
