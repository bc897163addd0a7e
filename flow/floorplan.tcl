# Floorplan

source flow/settings.tcl
source $build_dir/rules/rules.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Add up cells, the scan flops' growth, the tie cells that placement
# shares among the tie loads, and the SRAMs
set cell_area 0.0
set scan_growth 0.0
set tie_growth 0.0
set macro_area 0.0
set macros {}
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
    if {[$master getName] in $tie_masters} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set shared [expr {int(ceil($loads / double($tie_max_fanout)))}]
                set tie_growth [expr {$tie_growth + max(0, $shared - 1) * $area}]
            }
        }
    }
}
set placed_area [expr {$cell_area + $scan_growth + $tie_growth + $macro_area}]

# Take the outline fixed at RTL freeze
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_width die_height
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {$placed_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, tie cells %.0f um2, SRAMs %.0f um2" \
    $cell_area $scan_growth $tie_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, start utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name

# Make tracks on the cells' grid, with the reserved tracks left out
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set tech [ord::get_db_tech]
set reserved [$tech findLayer $reserved_layer]
odb::dbTrackGrid_destroy [$block findTrackGrid $reserved]
set grid [odb::dbTrackGrid_create $block $reserved]
set die_x1 [expr {round($die_width * $dbu)}]
set die_y1 [expr {round($die_height * $dbu)}]
set pitch_x [expr {round($track_pitch_x * $dbu)}]
set pitch_y [expr {round($reserved_pitch * $dbu)}]
set offset_y [expr {round($reserved_offset * $dbu)}]
$grid addGridPatternX $pitch_x [expr {$die_x1 / $pitch_x}] $pitch_x
for {set phase 0} {$phase < $reserved_every} {incr phase} {
    if {$phase == $reserved_phase} {
        continue
    }
    set origin [expr {$offset_y + $phase * $pitch_y}]
    if {$origin == 0} {
        incr origin [expr {$reserved_every * $pitch_y}]
    }
    set count [expr {($die_y1 - $origin) / ($reserved_every * $pitch_y) + 1}]
    $grid addGridPatternY $origin $count [expr {$reserved_every * $pitch_y}]
}

# Block the reserved bands for the router and the grid
set half_band [expr {round($reserved_band * $dbu / 2)}]
set bands 0
for {set y [expr {$offset_y + $reserved_phase * $pitch_y}]} {$y <= $die_y1} {incr y [expr {$reserved_every * $pitch_y}]} {
    set band [odb::dbObstruction_create $block $reserved 0 [expr {max(0, $y - $half_band)}] \
        $die_x1 [expr {min($die_y1, $y + $half_band)}]]
    # The band already holds the spacing to a wire on the reserved track,
    # so the neighbouring tracks need no further spacing to it.
    $band setMinSpacing 0
    incr bands
}
puts "floorplan: $bands reserved $reserved_layer bands"

# Place the SRAMs by instance name, flush with the core edges. Rows in R0
# stack down from the north core edge and rows in MX up from the south
# one, a channel apart, so that every pin edge faces the center band.
set north_rows {}
set south_rows {}
set macro_count 0
foreach {row names orientation} $macro_rows {
    switch $orientation {
        R0 {lappend north_rows $row}
        MX {lappend south_rows $row}
        default {error "floorplan: macro row $row is $orientation, neither R0 nor MX"}
    }
    incr macro_count [llength $names]
}
if {[llength $macros] != $macro_count} {
    error "floorplan: found [llength $macros] SRAMs, expected $macro_count"
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [um [$macro_master_db getWidth]]
set macro_height [um [$macro_master_db getHeight]]
set row_y [dict create]
set top $core_y1
foreach row $north_rows {
    if {$top < $core_y1} {
        set top [expr {$top - $macro_channel}]
    }
    set top [expr {$top - $macro_height}]
    dict set row_y $row $top
}
set bottom $core_y0
foreach row [lreverse $south_rows] {
    if {$bottom > $core_y0} {
        set bottom [expr {$bottom + $macro_channel}]
    }
    dict set row_y $row $bottom
    set bottom [expr {$bottom + $macro_height}]
}
set grid_step [expr {[$tech getManufacturingGrid] / double($dbu)}]
foreach {row names orientation} $macro_rows {
    foreach name $names x [list $core_x0 [expr {$core_x1 - $macro_width}]] {
        set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $name.*]
        if {[llength $matches] != 1} {
            error "floorplan: no single SRAM under $name"
        }
        set x [expr {round($x / $grid_step) * $grid_step}]
        set y [expr {round([dict get $row_y $row] / $grid_step) * $grid_step}]
        place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
        [$block findInst [lindex $matches 0]] setPlacementStatus FIRM
        puts [format "floorplan: %s at %.3f %.3f %s" [lindex $matches 0] $x $y $orientation]
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the cells at the SRAMs' corners on the spine, where the read
# data and the channels' traffic turn into the spine and global routing
# runs short of tracks
set corner_size [expr {round($corner_blockage_size * $dbu)}]
set die_center_x [expr {round($die_width * $dbu / 2)}]
set core_box [$block getCoreArea]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] < $die_center_x} {
        set x0 [$box xMax]
    } else {
        set x0 [expr {[$box xMin] - $corner_size}]
    }
    foreach y0 [list [$box yMax] [expr {[$box yMin] - $corner_size}]] {
        if {$y0 < [$core_box yMin] || $y0 + $corner_size > [$core_box yMax]} {
            continue
        }
        set blockage [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $corner_size}] [expr {$y0 + $corner_size}]]
        $blockage setMaxDensity $corner_blockage_density
    }
}

# Pins by edge, beam and beamlet ports at the height of the center band
# between the innermost rows
set center_bottom [expr {[dict get $row_y [lindex $south_rows 0]] + $macro_height}]
set center_top [dict get $row_y [lindex $north_rows end]]
set band_bottom [expr {$center_bottom + $pin_band_margin}]
set band_top [expr {$center_top - $pin_band_margin}]
set spine_left [expr {$core_x0 + $macro_width + $pin_band_margin}]
set spine_right [expr {$core_x1 - $macro_width - $pin_band_margin}]

# Put every pin where the design's pin list has it, since the chip keeps
# the pins. Each pin must lie on its edge's band, and every port must
# have one.
set tech [ord::get_db_tech]
set pin_file [open $pin_list]
set listed [dict create]
while {[gets $pin_file line] >= 0} {
    if {[string match #* $line] || [string match side,* $line]} {
        continue
    }
    lassign [split $line ,] side name direction layer_name x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: $name of $pin_list is no port"
    }
    set on_edge 0
    foreach pattern [set [dict get {west west_pins east east_pins south south_pins} $side]] {
        if {[string match $pattern $name]} {
            set on_edge 1
        }
    }
    if {!$on_edge} {
        error "floorplan: $name is listed on the $side edge"
    }
    if {($side eq "south" && ($x < $spine_left - 0.001 || $x > $spine_right + 0.001)) ||
        ($side ne "south" && ($y < $band_bottom - 0.001 || $y > $band_top + 0.001))} {
        error "floorplan: $name at $x $y lies outside its band"
    }
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set half_length [expr {round($pin_length * $dbu / 2)}]
    lassign [expr {$side eq "south" ? [list $half_width $half_length] : [list $half_length $half_width]}] half_x half_y
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$center_x - $half_x}] [expr {$center_y - $half_y}] \
        [expr {$center_x + $half_x}] [expr {$center_y + $half_y}]
    $bpin setPlacementStatus PLACED
    dict set listed $name 1
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no pin in $pin_list"
    }
}
puts "floorplan: [dict size $listed] pins placed from $pin_list"

# Keep the port registers of the west and east edges near their pins:
# both beamlet stages, the beam input registers and the cleaned output
# registers
proc port_registers {port_pattern direction} {
    set registers {}
    foreach port [get_ports $port_pattern] {
        set net [[ord::get_db_block] findNet [get_full_name $port]]
        set frontier [list $net]
        for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set is_register [expr {[[$inst getMaster] isSequential]}]
                    if {$direction eq "in" && [$iterm isInputSignal]} {
                        if {$is_register} {
                            lappend registers $inst
                        } else {
                            foreach output [$inst getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                    lappend next [$output getNet]
                                }
                            }
                        }
                    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                        if {$is_register} {
                            lappend registers $inst
                        } else {
                            foreach input [$inst getITerms] {
                                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                    lappend next [$input getNet]
                                }
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [lsort -unique $registers]
}
proc add_region {name x0 y0 x1 y1 members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: [llength $members] registers in $name"
}
set beamlet_depth [expr {$beamlet_reach - $core_x0 - $pin_band_margin}]
set beamlet_bottom [expr {$center_bottom + $pin_register_depth}]
set beamlet_top [expr {$center_top - $pin_register_depth}]
add_region ports_west $core_x0 $beamlet_bottom [expr {$core_x0 + $beamlet_depth}] $beamlet_top \
    [lsort -unique [concat [port_registers beamlet_in* in] [port_registers beam_* in]]]
add_region ports_east [expr {$core_x1 - $beamlet_depth}] $beamlet_bottom $core_x1 $beamlet_top \
    [lsort -unique [concat [port_registers beamlet_out* out] [port_registers clean_* out]]]

# Keep each SRAM's read registers in a strip along its pin edge
foreach macro $macros {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend registers [$load getInst]
            }
        }
    }
    set box [$macro getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {[$macro getOrient] eq "MX"} {
        set y0 [um [$box yMax]]
        set y1 [expr {$y0 + $pin_register_depth}]
    } else {
        set y1 [um [$box yMin]]
        set y0 [expr {$y1 - $pin_register_depth}]
    }
    add_region [lindex [split [$macro getName] .] 0]_read $x0 $y0 $x1 $y1 [lsort -unique $registers]
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
