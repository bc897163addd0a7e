# Block abstract

source flow/settings.tcl
source $build_dir/rules/rules.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
file mkdir $views_dir/work

read_db $build_dir/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reserved [$tech findLayer $reserved_layer]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Find the reserved tracks from the rules
set pitch [expr {round($reserved_pitch * $dbu)}]
set step [expr {$reserved_every * $pitch}]
set first [expr {round($reserved_offset * $dbu) + $reserved_phase * $pitch}]
set half_band [expr {round($reserved_band * $dbu / 2)}]
set tracks {}
for {set y $first} {$y <= [$die yMax]} {incr y $step} {
    lappend tracks $y
    set is_track($y) 1
}
puts "views: [llength $tracks] reserved $reserved_layer tracks from [um $first] um every [um $step] um"

# Hold them to the layer's track grid, whose holes inside the die must be
# exactly the reserved tracks
foreach y [[$block findTrackGrid $reserved] getGridY] {
    set on_grid($y) 1
}
set holes 0
for {set y $pitch} {$y < [$die yMax]} {incr y $pitch} {
    if {[info exists on_grid($y)] == [info exists is_track($y)]} {
        error "views: the $reserved_layer track grid and the rules disagree at [um $y] um"
    }
    if {![info exists on_grid($y)]} {
        incr holes
    }
}
puts "views: the $reserved_layer track grid leaves out the same $holes tracks"

# Take the hand-over obstructions off the reserved tracks. They exist for
# the block's own checks and must not reach the abstract.
set handed_over 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box getTechLayer] eq $reserved && [info exists is_track($center)] && [$box dy] <= 2 * $half_band} {
        odb::dbObstruction_destroy $obstruction
        incr handed_over
    }
}
puts "views: $handed_over hand-over obstructions left out"

# Check the clearance of wide supply metal to a wire on each track. The
# obstruction below is given the layer's minimum width for its spacing,
# which holds only if no wider block shape needs more room than the band.
if {[llength [$block getNonDefaultRules]] > 0} {
    error "views: the block has non-default rules, so its signal wires may be wider than the band allows"
}
set half_wire [expr {[$reserved getWidth] / 2}]
set wide_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [lmap box [$sbox getViaBoxes] {
                    if {[$box getTechLayer] ne $reserved} continue
                    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }]
            } elseif {[$sbox getTechLayer] eq $reserved} {
                set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set width [expr {min($x1 - $x0, $y1 - $y0)}]
                if {$width <= [$reserved getWidth]} {
                    continue
                }
                incr wide_shapes
                set spacing [$reserved findV55Spacing $width [expr {$x1 - $x0}]]
                set index [expr {max(0, ($y0 - $first) / $step)}]
                foreach y [lrange $tracks [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
                    set gap [expr {$y0 >= $y ? $y0 - $y : ($y1 <= $y ? $y - $y1 : -1)}]
                    if {$gap < $half_wire + $spacing} {
                        error "views: [$net getName] has a [um $width] um shape at [um $y0] um, [um $gap] um from the track at [um $y]"
                    }
                }
            }
        }
    }
}
puts "views: $wide_shapes wide supply shapes on $reserved_layer, each clear of a wire on the tracks"

write_abstract_lef -bloat_occupied_layers $views_dir/work/abstract.lef

# Supply shapes on TopMetal1 that the pins do not cover
set supply_layer [$tech findLayer TopMetal1]
set loose_shapes {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin_boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $supply_layer} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach box $boxes {
                if {[$box getTechLayer] ne $supply_layer} {
                    continue
                }
                set covered 0
                foreach pin $pin_boxes {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    lappend loose_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
puts "views: [llength $loose_shapes] TopMetal1 shapes outside the supply pins"

# Rewrite the obstructions. The abstract covers each used layer whole.
# Metal5 is cut back to the bands, TopMetal1 keeps only what the supply
# pins do not cover, and no layer above it is touched.
set file [open $views_dir/work/abstract.lef]
set text [read $file]
close $file
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
    error "views: no obstructions in the written abstract"
}
set obstructions {}
foreach line [split [string range $text [expr {$obs_start + 7}] $obs_end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        dict set obstructions $layer_name {}
    } elseif {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> rect]} {
        dict lappend obstructions $layer_name $rect
    }
}
if {![dict exists $obstructions $reserved_layer]} {
    error "views: the abstract has no $reserved_layer obstruction to cut"
}
set strips {}
set bottom [$die yMin]
foreach y $tracks {
    if {$y - $half_band > $bottom} {
        lappend strips [list [um [$die xMin]] [um $bottom] [um [$die xMax]] [um [expr {$y - $half_band}]]]
    }
    set bottom [expr {$y + $half_band}]
}
if {$bottom < [$die yMax]} {
    lappend strips [list [um [$die xMin]] [um $bottom] [um [$die xMax]] [um [$die yMax]]]
}
dict set obstructions $reserved_layer $strips
dict set obstructions TopMetal1 [lmap box $loose_shapes {lmap value $box {um $value}}]

set lines [list "  OBS"]
dict for {layer_name rects} $obstructions {
    if {[llength $rects] == 0} {
        continue
    }
    if {$layer_name eq $reserved_layer} {
        lappend lines "    LAYER $layer_name DESIGNRULEWIDTH [um [$reserved getWidth]] ;"
    } else {
        lappend lines "    LAYER $layer_name ;"
    }
    foreach rect $rects {
        lappend lines "      RECT  [join $rect { }] ;"
    }
}
# List the supply pins after the signal pins, whatever order the database
# holds them in, so that a database read back from DEF gives the same file
set pins_start [string first "\n  PIN " $text]
if {$pins_start < 0 || $pins_start > $obs_start} {
    error "views: no pins before the obstructions in the written abstract"
}
set signal_pins {}
set supply_pins {}
foreach pin [lrange [split [string map [list "\n  PIN " "\x01  PIN "] [string range $text $pins_start $obs_start]] \x01] 1 end] {
    set pin [string trimright $pin \n]
    if {[regexp {\n\s+USE (POWER|GROUND) ;} $pin]} {
        lappend supply_pins $pin
    } else {
        lappend signal_pins $pin
    }
}
set file [open $views_dir/$views_name.lef w]
puts -nonewline $file [string range $text 0 $pins_start]
puts -nonewline $file [join [concat $signal_pins $supply_pins] \n]
puts -nonewline $file \n
puts -nonewline $file [join $lines \n]
puts -nonewline $file [string range $text $obs_end end]
close $file
puts "views: [llength $strips] $reserved_layer obstructions between the bands, written $views_dir/$views_name.lef"

# List the signal pins by side
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    lappend pins [list $side [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [um $x] [um $y]]
}
set file [open $views_dir/${views_name}_pins.csv w]
puts $file "side,pin,direction,layer,x_um,y_um"
foreach pin [lsort -index 0 [lsort -real -index 5 [lsort -real -index 4 $pins]]] {
    puts $file [join $pin ,]
}
close $file
foreach side {west east south north} {
    set on_side [lsearch -all -inline -index 0 $pins $side]
    if {[llength $on_side] == 0} {
        continue
    }
    set layers [lsort -unique [lmap pin $on_side {lindex $pin 3}]]
    set along [expr {$side in {west east} ? 5 : 4}]
    set positions [lsort -real [lmap pin $on_side {lindex $pin $along}]]
    puts "views: $side [llength $on_side] pins on [join $layers { and }] from [lindex $positions 0] to [lindex $positions end] um"
}
