# Parasitics of each corner

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
file mkdir $views_dir/work

read_db $build_dir/final.odb

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/work/nominal.spef

# Write one file a corner. The kit gives nominal rules only, so the slow
# and fast files scale every capacitance through the unit line, by the
# 12% spread that sign-off takes for its max-RC and min-RC corners.
set file [open $views_dir/work/nominal.spef]
set text [read $file]
close $file
set unit_at [string first "*C_UNIT 1 PF" $text]
if {$unit_at < 0 || $unit_at > [string first "*D_NET" $text]} {
    error "views: the extraction wrote no nets or another capacitance unit"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set file [open $views_dir/${views_name}_$corner.spef w]
    puts -nonewline $file [string replace $text $unit_at [expr {$unit_at + 11}] "*C_UNIT $scale PF"]
    close $file
    puts "views: $corner parasitics, capacitance times $scale, written $views_dir/${views_name}_$corner.spef"
}
