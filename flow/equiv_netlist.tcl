# Netlist for the equivalence check

source flow/settings.tcl

read_db $build_dir/place.odb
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
    error "equiv_netlist: removed $removed scan outputs, expected $scan_chain_count"
}
puts "equiv_netlist: $removed scan outputs removed"

write_verilog $build_dir/place_equiv.v
