# Scan flip-flops

source flow/settings.tcl

read_db $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan_enable_port"
}

# Swap every flip-flop for its scan twin, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set twin_iterm [$scan_flop findITerm $pin]
        if {$twin_iterm eq "NULL"} {
            error "scan: $pin of $master_name has no place on [$twin getName]"
        }
        $twin_iterm connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

# Leave no plain flip-flop behind
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flip-flop"
    }
}
puts "scan: $swapped flip-flops swapped for their scan twins"

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
