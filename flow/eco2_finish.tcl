# ECO database from the spliced DEF

source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/timing.tcl

# Read both corners, the spliced layout and both modes
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $build_dir/eco2_spliced.def
read_modes 1
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $wire_rc_file

# Check the antennas of the new wiring; no diode can be added
set antennas [check_antennas -report_file $build_dir/reports/eco2_antenna.rpt]
puts "eco2_finish: $antennas antenna violations"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Time the extracted layout in both modes at both corners
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage eco2

if {$antennas > 0} {
    error "eco2_finish: $antennas antenna violations"
}
