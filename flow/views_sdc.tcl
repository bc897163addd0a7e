# Constraints of one grade, mode and corner for the chip

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set grade $::env(VIEWS_GRADE)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
file mkdir $views_dir/work

# Load this corner alone, as sign-off times it
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/${views_name}_$corner.spef
set ::clock_tree_built 1
read_sdc $mode_sdc

# Write the constraints as the timer holds them
set timer_sdc $views_dir/work/${grade}_${mode}_${corner}_timer.sdc
write_sdc $timer_sdc

# Keep each port's slack for the check of the written file
set slacks [open $views_dir/work/${grade}_${mode}_${corner}_slacks.txt w]
foreach port [get_ports *] {
    puts $slacks [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $slacks

# Early and late clock arrival at a register clock pin, rising edge
proc clock_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "views: no rising arrival of $clock at $pin_name"
    }
    return [list $early $late]
}

# Join the lines that write_sdc continues with a backslash
set source [open $timer_sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source

# Resolve each port budget against its reference pin. A budget counts from
# the reference pin's clock arrival, so a plain delay on the propagated
# clock adds the arrival that the check takes at that pin: late for the
# launch of an input's max delay, early for its min delay, early for the
# capture of an output's max delay and late for its min delay.
set resolved 0
set lines {}
set pattern {^(set_(input|output)_delay) ([-0-9.eE]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) (-add_delay )?-reference_pin \[get_pins \{(.+?)\}\] (.*)$}
foreach line [split $text \n] {
    if {[string match "*-reference_pin*" $line]} {
        if {![regexp $pattern $line -> command direction value clock side add pin ports]} {
            error "views: cannot read the timer's line: $line"
        }
        lassign [clock_arrival $pin $clock] early late
        if {$direction eq "input"} {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$value + $arrival}]
        } else {
            set arrival [expr {$side eq "max" ? $early : $late}]
            set value [expr {$value - $arrival}]
        }
        set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $value $clock $side $add $ports]
        incr resolved
    }
    lappend lines $line
}
if {$resolved == 0} {
    error "views: no port budget found in $timer_sdc"
}

# Write the file of this grade
set grade_mhz [string map {p .} $grade]
set output [open $views_dir/${views_name}_${grade}_${mode}_${corner}.sdc w]
puts $output "# $views_name, $grade_mhz MHz grade (core period $::env(CORE_PERIOD) ns), $mode mode, $corner corner:"
puts $output "# constraints as signed off, written by the timer from the routed layout, with every"
puts $output "# port budget resolved to a plain delay on the propagated clock. Use it with the"
puts $output "# $corner timing model and parasitics."
puts $output [join $lines \n]
close $output
puts "views: $grade_mhz MHz grade, $mode $corner constraints written at core period $::env(CORE_PERIOD) ns, $resolved port budgets resolved"
