# Timing model of one corner

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)

# Load this corner alone. With several corners in one session the fast
# model takes the slow clock-to-output, which hides hold at the chip.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/${views_name}_$corner.spef

# Read the functional constraints without their driving cells, which the
# model would otherwise count into every arc from an input
set ::clock_tree_built 1
read_sdc $views_dir/work/func_model.sdc

write_timing_model -library_name ${views_name}_$corner $views_dir/${views_name}_$corner.lib
puts [format "views: %s model written, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
