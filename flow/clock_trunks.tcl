# Clock trunk nets

source $::env(PNR_HOOKS)

# Hold every clock net above the leaf buffers, one that reaches no register,
# clock gate or SRAM, to the clock layers
proc hold_clock_trunks {layers} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            hold_net_layers [$net getName] $layers
            incr count
        }
    }
    return $count
}
