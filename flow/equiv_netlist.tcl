# Netlists for the equivalence check

source flow/settings.tcl

# Read the synthesized netlist, or a placed or routed design
set stage $::env(EQUIV_STAGE)
if {$stage in {synth reference}} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_verilog $build_dir/$stage.v
    link_design $design_top
} else {
    read_db $build_dir/$stage.odb
}
set block [ord::get_db_block]

# Take off the scan outputs, which the RTL ties low
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan_chain_count} {
    error "equiv_netlist: removed $removed scan outputs from the $stage netlist, expected $scan_chain_count"
}
puts "equiv_netlist: $removed scan outputs removed from the $stage netlist"

write_verilog $build_dir/${stage}_equiv.v
