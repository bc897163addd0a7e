# Load check of the ECO steps

# Source the library at the top level in a bare session, where a command
# outside a proc fails for want of a design. The globals it leaves behind
# are faults too.
exit [apply {{library steps} {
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
    return [expr {$faults > 0}]
}} $::env(ECO_STEPS_LIBRARY) $::env(ECO_STEPS_PROCS)]
