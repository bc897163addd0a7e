# Netlists

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

# Leave the fill cells out of the logical netlist; they have no pins but the supplies
write_verilog -remove_cells $fill_cells $views_dir/$views_name.v
write_verilog -include_pwr_gnd $views_dir/${views_name}_pg.v
puts "views: netlists written, $views_dir/$views_name.v without and $views_dir/${views_name}_pg.v with the supplies"
