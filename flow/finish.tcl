# Fill and final views

source flow/settings.tcl
source $build_dir/rules/rules.tcl
file mkdir $build_dir/reports

source flow/timing.tcl
read_stage $build_dir/route.odb 1

# Fill the rows without decap cells, which break the Metal1 spacing rule
filler_placement $fill_cells
global_connect
set placement_fault [catch {check_placement -verbose -report_file_name $build_dir/reports/final_legality.rpt} placement_message]

# Hand each reserved track over as an obstruction one minimum wire wide,
# under the layer's own spacing rule. The router worked with 0.62 um bands
# that carry no spacing of their own; the two keep block wire equally far
# from a wire on the reserved track, but a checker that reads the DEF
# applies the full spacing to a band as well, and would count every wire
# on the tracks beside it.
set block [ord::get_db_block]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set dbu [$block getDbUnitsPerMicron]
set half_wire [expr {[$reserved getWidth] / 2}]
set narrowed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved || abs([$box dy] - round($reserved_band * $dbu)) > 1} {
        continue
    }
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $reserved $x0 [expr {$center - $half_wire}] $x1 [expr {$center + $half_wire}]
    incr narrowed
}
puts "finish: $narrowed reserved tracks handed over as [format %.2f [expr {2 * $half_wire / double($dbu)}]] um obstructions"

write_db $build_dir/finish.odb
write_def $build_dir/finish.def

# Time the extracted layout in both modes at both corners
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage finish

if {$placement_fault} {
    error "finish: illegal placement: $placement_message"
}
