# Power grid

source flow/settings.tcl
source $build_dir/rules/rules.tcl

read_db $build_dir/scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Connect cells and SRAMs to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved tracks and the middle of the gaps between them
set band_step [expr {$reserved_every * $reserved_pitch}]
set first_track [expr {$reserved_offset + $reserved_phase * $reserved_pitch}]
proc gap_center_above {y} {
    set step $::band_step
    return [expr {$::first_track + (ceil(($y - $::first_track) / $step - 0.5) + 0.5) * $step}]
}

# Rails by the grid generator
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
pdngen

# Vertical top straps over the core, which carry the block pins. They are
# drawn here, not by the generator, because it removes straps that nothing
# joins yet, and its own stacks would land in the bands.
set topmetal [$tech findLayer TopMetal1]
set core [$block getCoreArea]
set strap_pitch [expr {round($top_strap_pitch * $dbu)}]
set half_strap_width [expr {round($top_strap_width * $dbu / 2)}]
set first_strap [expr {[$core xMin] + round(ceil($top_strap_pitch / 4 / $track_pitch_x) * $track_pitch_x * $dbu)}]
foreach net_name {VDD VSS} offset [list 0 [expr {$strap_pitch / 2}]] {
    set net [$block findNet $net_name]
    set strap_wire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    for {set x [expr {$first_strap + $offset}]} {$x + $half_strap_width <= [$core xMax]} {incr x $strap_pitch} {
        odb::dbSBox_create $strap_wire $topmetal [expr {$x - $half_strap_width}] [$core yMin] \
            [expr {$x + $half_strap_width}] [$core yMax] STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $topmetal [expr {$x - $half_strap_width}] [$core yMin] \
            [expr {$x + $half_strap_width}] [$core yMax]
        $bpin setPlacementStatus FIRM
    }
}

# Cross every SRAM with Metal5 straps in the gaps between the bands,
# alternating the nets, and join them to the Metal4 supply pins below and
# to the top straps above. The Via4 cuts stand 0.48 um apart, which keeps
# the 0.29 um spacing that a cut with three neighbours needs.
set via4_cut_pitch [expr {round(0.48 * $dbu)}]
set half_strap [expr {round($macro_strap_width * $dbu / 2)}]
set metal5 [$tech findLayer Metal5]
set macro_straps 0
set macro_vias 0

# Join the straps to the pins by arrays of two rows of cuts, one via each.
# The pins are wider than 1.4 um, so the minimum cut rule counts the cuts
# of one via and fails single cuts however close they stand.
proc via4_array {columns} {
    set name macro_via4_2x$columns
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer Metal4]
    $params setCutLayer [$::tech findLayer Via4]
    $params setTopLayer [$::tech findLayer Metal5]
    set cut [expr {round(0.19 * $::dbu)}]
    set spacing [expr {$::via4_cut_pitch - $cut}]
    set enclosure [expr {round(0.05 * $::dbu)}]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    foreach side {XBottom YBottom XTop YTop} {
        $params set${side}Enclosure $enclosure
    }
    $params setNumCutRows 2
    $params setNumCutCols $columns
    $via setViaParams $params
    return $via
}
foreach net_name {VDD VSS} {
    set top_straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                lappend top_straps($net_name) $sbox
            }
        }
    }
    set macro_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set transform [$inst getTransform]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                lappend pins [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    set bottom [expr {[$bbox yMin] / double($dbu)}]
    set top [expr {[$bbox yMax] / double($dbu)}]
    set nets {VDD VSS}
    set index 0
    for {set center [gap_center_above [expr {$bottom + $macro_strap_width}]]} \
            {$center + $macro_strap_width <= $top} {set center [expr {$center + $macro_strap_bands * $band_step}]} {
        set net_name [lindex $nets [expr {$index % 2}]]
        incr index
        set y [expr {round($center * $dbu)}]
        odb::dbSBox_create $macro_wire($net_name) $metal5 [$bbox xMin] [expr {$y - $half_strap}] \
            [$bbox xMax] [expr {$y + $half_strap}] STRIPE
        incr macro_straps
        foreach pin $pins {
            lassign $pin pin_net x0 y0 x1 y1
            if {$pin_net ne $net_name || $y - $half_strap < $y0 || $y + $half_strap > $y1} {
                continue
            }
            set count [expr {($x1 - $x0 - $via4_cut_pitch / 2) / $via4_cut_pitch}]
            odb::dbSBox_create $macro_wire($net_name) [via4_array $count] [expr {($x0 + $x1) / 2}] $y STRIPE
            incr macro_vias [expr {2 * $count}]
        }
        foreach strap $top_straps($net_name) {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$x > [$bbox xMin] && $x < [$bbox xMax]} {
                odb::dbSBox_create $macro_wire($net_name) [$tech findVia TopVia1EWNS] $x $y STRIPE
            }
        }
    }
}
puts "pdn: $macro_straps Metal5 straps over the SRAMs, $macro_vias Via4 cuts to their pins"

# Join each rail to the top straps of its net. A stack whose landing would
# lie within 0.84 um of a reserved track jogs on Metal2 to a track that does
# not, because a TopVia1 landing is 0.62 um square.
set via1 [$tech findVia Via1_XY]
set via2 [$tech findVia Via2_YX]
set via3 [$tech findVia Via3_XY]
set via4 [$tech findVia Via4_YX]
set top_via [$tech findVia TopVia1EWNS]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set half_bar [expr {round(0.1 * $dbu)}]
set bar_end [expr {round(0.38 * $dbu)}]
set pitch_y [expr {round($reserved_pitch * $dbu)}]
set clearance_tracks [expr {round($landing_clearance / $reserved_pitch)}]
set top_via_reach 0
foreach box [$top_via getBoxes] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set top_via_reach [$box yMax]
    }
}
set stacks 0
set jogs 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "Metal1"} {
                lappend rails $sbox
            } elseif {$layer eq "TopMetal1"} {
                lappend straps $sbox
            }
        }
    }
    set stack_wire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        set track [expr {round(($y / double($dbu) - $reserved_offset) / $reserved_pitch)}]
        set shift ""
        foreach candidate {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set phase [expr {($track + $candidate - $reserved_phase) % $reserved_every}]
            set landing [expr {$y + $candidate * $pitch_y}]
            if {min($phase, $reserved_every - $phase) >= $clearance_tracks &&
                $landing - $top_via_reach >= [$core yMin] && $landing + $top_via_reach <= [$core yMax]} {
                set shift $candidate
                break
            }
        }
        if {$shift eq ""} {
            error "pdn: no landing for the rail at [expr {$y / double($dbu)}] um"
        }
        set landing [expr {$y + $shift * $pitch_y}]
        foreach strap $straps {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$x - $bar_end < [$rail xMin] || $x + $bar_end > [$rail xMax]} {
                continue
            }
            odb::dbSBox_create $stack_wire $via1 $x $y STRIPE
            odb::dbSBox_create $stack_wire $metal2 [expr {$x - $half_bar}] [expr {min($y, $landing) - $bar_end}] \
                [expr {$x + $half_bar}] [expr {max($y, $landing) + $bar_end}] STRIPE
            odb::dbSBox_create $stack_wire $via2 $x $landing STRIPE
            odb::dbSBox_create $stack_wire $metal3 [expr {$x - $bar_end}] [expr {$landing - $half_bar}] \
                [expr {$x + $bar_end}] [expr {$landing + $half_bar}] STRIPE
            odb::dbSBox_create $stack_wire $via3 $x $landing STRIPE
            odb::dbSBox_create $stack_wire $metal4 [expr {$x - $half_bar}] [expr {$landing - $bar_end}] \
                [expr {$x + $half_bar}] [expr {$landing + $bar_end}] STRIPE
            odb::dbSBox_create $stack_wire $via4 $x $landing STRIPE
            odb::dbSBox_create $stack_wire $top_via $x $landing STRIPE
            incr stacks
            if {$shift != 0} {
                incr jogs
            }
        }
    }
}
puts "pdn: $stacks stacks from the rails to TopMetal1, $jogs of them with a jog"

# Hold the grid to the bands: no Metal5 inside one, every TopVia1 clear of the tracks
set band_faults 0
set landing_faults 0
set half_band [expr {$reserved_band / 2}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set boxes {}
            if {[$sbox isVia]} {
                set via_name [expr {[$sbox getTechVia] ne "NULL" ? [[$sbox getTechVia] getName] : [[$sbox getBlockVia] getName]}]
                foreach box [$sbox getViaBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getName] eq "TopVia1"} {
                        set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                        set offset [expr {fmod($center - $first_track, $band_step)}]
                        set offset [expr {$offset < 0 ? $offset + $band_step : $offset}]
                        if {min($offset, $band_step - $offset) < $landing_clearance - 1e-6} {
                            incr landing_faults
                        }
                    }
                    if {[$layer getName] eq $reserved_layer} {
                        lappend boxes [list [$box yMin] [$box yMax]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq $reserved_layer} {
                lappend boxes [list [$sbox yMin] [$sbox yMax]]
            }
            foreach box $boxes {
                lassign $box y0 y1
                set y0 [expr {$y0 / double($dbu)}]
                set y1 [expr {$y1 / double($dbu)}]
                set track [expr {$first_track + ceil(($y0 - $half_band - $first_track) / $band_step) * $band_step}]
                if {$track - $half_band < $y1 - 1e-6} {
                    incr band_faults
                }
            }
        }
    }
}
puts "pdn: $band_faults $reserved_layer shapes in a band, $landing_faults TopVia1 landings too near a reserved track"
if {$band_faults > 0 || $landing_faults > 0} {
    error "pdn: the grid breaks the reserved tracks"
}

# Check both nets before the cells are placed
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
