# Cells added by each repair step

# Note the cells that stand now, so that the next step shows what it adds
proc cell_log_start {stage} {
    set ::cell_log_stage $stage
    set ::cell_log_known [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cell_log_known [$inst getName] 1
    }
    set ::cell_log_file [open $::build_dir/reports/${stage}_new_cells.txt w]
}

# Write each cell added since the last step under this step's name
proc cell_log_step {step} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cell_log_known $name]} {
            dict set ::cell_log_known $name 1
            puts $::cell_log_file "$step [[$inst getMaster] getName] $name"
            incr count
        }
    }
    flush $::cell_log_file
    puts "$::cell_log_stage: $step added $count cells"
}
