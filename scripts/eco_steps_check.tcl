# Load check of the ECO steps

# Source the library at the top level in a bare session, where a command
# outside a proc fails for want of a design. The globals it leaves behind
# are faults too.
exit [apply {{library steps cases out} {
    set globals_before [info globals]
    set procs_before [info procs ::*]
    if {[catch {uplevel #0 [list source $library]} message]} {
        puts "eco-steps: FAIL $library does not load: $message"
        return 1
    }
    set procs [lmap name [info procs ::*] {expr {$name in $procs_before ? [continue] : $name}}]
    puts "eco-steps: $library loaded, [llength $procs] procs defined"
    set faults 0

    # Find each step
    set found 0
    foreach name $steps {
        if {"::$name" in $procs} {
            incr found
        } else {
            puts "eco-steps: FAIL no proc $name"
            incr faults
        }
    }

    # Compile every proc, which marks a syntax error in its bytecode
    foreach name $procs {
        if {[regexp {\) syntax } [::tcl::unsupported::disassemble proc $name]]} {
            puts "eco-steps: FAIL proc [string trimleft $name :] has a syntax error"
            incr faults
        }
    }

    foreach name [info globals] {
        if {$name ni $globals_before} {
            puts "eco-steps: FAIL loading sets the global $name"
            incr faults
        }
    }
    puts "eco-steps: $found of [llength $steps] steps defined, $faults faults"

    # Splice the case's routed net into its DEF, then refuse a routed DEF
    # in which a held net has wiring too
    if {$cases ne "" && "::splice_routed_nets" in $procs} {
        set spliced $out/spliced.def
        file delete $spliced
        if {[catch {splice_routed_nets $cases/kept.def $cases/routed.def $cases/changes.rpt $spliced} message]} {
            puts "eco-steps: FAIL splice_routed_nets refused the good case: $message"
            incr faults
        } elseif {[exec cat $spliced] ne [exec cat $cases/spliced.def]} {
            puts "eco-steps: FAIL splice_routed_nets wrote $spliced, which differs from $cases/spliced.def"
            incr faults
        } else {
            puts "eco-steps: splice_routed_nets wrote $spliced as $cases/spliced.def has it"
        }
        if {![catch {splice_routed_nets $cases/kept.def $cases/routed_other.def $cases/changes.rpt \
                $out/spliced_other.def} message]} {
            puts "eco-steps: FAIL splice_routed_nets took a routed DEF with a held net's wiring"
            incr faults
        } elseif {![string match "*other nets with wiring*" $message]} {
            puts "eco-steps: FAIL splice_routed_nets refused the bad case for another reason: $message"
            incr faults
        } else {
            puts "eco-steps: splice_routed_nets refused a held net's wiring"
        }
    }
    return [expr {$faults > 0}]
}} $::env(ECO_STEPS_LIBRARY) $::env(ECO_STEPS_PROCS) $::env(ECO_STEPS_CASES) $::env(ECO_STEPS_DIR)]
