# Worst paths of an ECO's new logic

source flow/settings.tcl
source flow/timing.tcl
set report_file $::env(ECO_PATHS_REPORT)
set changes_file $::env(ECO_PATHS_CHANGES)
set patched_patterns $::env(ECO_PATHS_PATCHED)

read_stage $build_dir/final.odb 1
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
puts "eco_paths: $build_dir/final.odb, parasitics extracted"

# Take the new registers from the change log of the ECO stage
set added [dict create]
set log [open $changes_file]
while {[gets $log line] >= 0} {
    if {[regexp {^added (.+)$} $line -> name]} {
        dict set added $name 1
    }
}
close $log

# Find the new registers and those whose inputs the ECO rewired by hand
set new_registers {}
set patched_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[dict exists $added $name]} {
        lappend new_registers [sta::db_inst_to_sta $inst]
    } else {
        foreach pattern $patched_patterns {
            if {[string match $pattern $name]} {
                lappend patched_registers [sta::db_inst_to_sta $inst]
                break
            }
        }
    }
}
if {[llength $new_registers] == 0} {
    error "eco_paths: $changes_file adds no register"
}
if {[llength $patched_patterns] > 0 && [llength $patched_registers] == 0} {
    error "eco_paths: no register matches $patched_patterns"
}
puts "eco_paths: [llength $new_registers] new registers, [llength $patched_registers] rewired registers"

# Report the worst path into, out of and behind the new logic, in each
# scene, for setup and hold
set groups [list "into new registers" [list -to $new_registers] "from new registers" [list -from $new_registers]]
if {[llength $patched_registers] > 0} {
    lappend groups "into rewired registers" [list -to $patched_registers]
}
set report [open $report_file w]
foreach {label scene} {func_slow slow func_fast fast shift_slow shift_slow shift_fast shift_fast} {
    foreach {kind delay} {setup max hold min} {
        foreach {group options} $groups {
            set paths [find_timing_paths -path_delay $delay -scene $scene {*}$options -group_path_count 1]
            if {[llength $paths] == 0} {
                error "eco_paths: no $kind path $group in $label"
            }
            set path [lindex $paths 0]
            foreach other $paths {
                if {[get_property $other slack] < [get_property $path slack]} {
                    set path $other
                }
            }
            set line [format "%-10s %-5s %-22s %8.3f  %s -> %s" $label $kind $group [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $report $line
            puts "eco_paths: $line"
        }
    }
}
close $report
