# Worst paths of the ECO's new logic

source flow/settings.tcl
source flow/timing.tcl
set report_file $::env(ECO_PATHS_REPORT)

read_stage $build_dir/final.odb 1
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
puts "eco_paths: $build_dir/final.odb, parasitics extracted"

# Find the new registers and the registers whose inputs the ECO rewired
set new_registers {}
set patched_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_reg_file.floored* $name] || [string match u_update_seq.floor_event* $name]} {
        lappend new_registers [sta::db_inst_to_sta $inst]
    } elseif {[string match u_ahb_bridge.result_rdata* $name] || [string match u_ahb_bridge.result_error* $name]} {
        lappend patched_registers [sta::db_inst_to_sta $inst]
    }
}
if {[llength $new_registers] != 33 || [llength $patched_registers] != 33} {
    error "eco_paths: found [llength $new_registers] new and [llength $patched_registers] patched registers, expected 33 and 33"
}
puts "eco_paths: [llength $new_registers] new registers, [llength $patched_registers] registers behind the read path patch"

# Report the worst path into, out of and behind the new logic, in each
# scene, for setup and hold
set report [open $report_file w]
foreach {label scene} {func_slow slow func_fast fast shift_slow shift_slow shift_fast shift_fast} {
    foreach {kind delay} {setup max hold min} {
        foreach {group options} [list \
            "into new registers" [list -to $new_registers] \
            "from new registers" [list -from $new_registers] \
            "into the patched read path" [list -to $patched_registers]] {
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
            set line [format "%-10s %-5s %-27s %8.3f  %s -> %s" $label $kind $group [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $report $line
            puts "eco_paths: $line"
        }
    }
}
close $report
