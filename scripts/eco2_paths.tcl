# Paths through the spare cells that a metal-only ECO used

source flow/settings.tcl
source flow/timing.tcl
set report_file $::env(ECO_PATHS_REPORT)
set changes_file $::env(ECO_PATHS_CHANGES)

read_stage $build_dir/final.odb 1
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
puts "eco2_paths: $build_dir/final.odb, parasitics extracted"

# Take the used spare cells from the change log
set used {}
set log [open $changes_file]
while {[gets $log line] >= 0} {
    if {[regexp {^used (\S+) } $line -> name]} {
        lappend used $name
    }
}
close $log
if {[llength $used] == 0} {
    error "eco2_paths: $changes_file names no used spare cell"
}
puts "eco2_paths: [llength $used] used spare cells"

# Report the worst path through each used cell's output in each scene,
# for setup and hold
set report [open $report_file w]
puts $report "Worst path through each used spare cell's output"
set flops {}
foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        foreach {label scene} {func_slow slow func_fast fast shift_slow shift_slow shift_fast shift_fast} {
            foreach {kind delay} {setup max hold min} {
                set paths [find_timing_paths -path_delay $delay -scene $scene -through $pin -group_path_count 1]
                if {[llength $paths] == 0} {
                    set line [format "%-10s %-5s %-22s %8s  no path" $label $kind [get_full_name $pin] "--"]
                } else {
                    set path [lindex $paths 0]
                    set line [format "%-10s %-5s %-22s %8.3f  %s -> %s" $label $kind [get_full_name $pin] \
                        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
                puts $report $line
                puts "eco2_paths: $line"
            }
        }
    }
}
if {[llength $flops] == 0} {
    error "eco2_paths: no used spare flip-flop"
}

# Compare each used flip-flop's clock arrival with the other registers on
# its leaf net, at the fast corner (earliest) and the slow corner (latest)
foreach inst $flops {
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    puts $report "\nClock arrival on [$leaf getName], ns (min over corners, max over corners)"
    set arrivals {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend arrivals $early
        set line [format "%-48s %7.3f %7.3f%s" [get_full_name $pin] $early $late \
            [expr {[$iterm getInst] eq $inst ? "  used spare" : ""}]]
        puts $report $line
        puts "eco2_paths: $line"
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $report [format "spread of the earliest arrivals on the leaf %.3f ns" $spread]

    # Hold into the used flip-flop's data input in both modes at the fast corner
    foreach {label scene} {func_fast fast shift_fast shift_fast} {
        foreach pin {D SCD RESET_B} {
            set paths [find_timing_paths -path_delay min -scene $scene -to [get_pins $name/$pin] -group_path_count 1]
            if {[llength $paths] == 0} {
                set line [format "%-10s hold into %-28s no path" $label $name/$pin]
            } else {
                set path [lindex $paths 0]
                set line [format "%-10s hold into %-28s %8.3f  from %s" $label $name/$pin \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
            }
            puts $report $line
            puts "eco2_paths: $line"
        }
    }
}
close $report
