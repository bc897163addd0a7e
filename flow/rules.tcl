# Manufacturability rules

source flow/settings.tcl
set rules_dir $build_dir/rules
file mkdir $rules_dir

read_lef $tech_lef
read_lef $cell_lef

# List the core cells with five or more signal pins
set padding_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $padding_min_signal_pins} {
            lappend padding_masters [$master getName]
        }
    }
}
set padding_masters [lsort $padding_masters]
if {[llength $padding_masters] == 0} {
    error "rules: no cell has $padding_min_signal_pins or more signal pins"
}
puts "rules: [llength $padding_masters] cells get $padding_sites site of padding on each side"

# Take the reserved layer's tracks and band from the technology
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
if {[$layer getDirection] ne "HORIZONTAL"} {
    error "rules: $reserved_layer is not horizontal"
}
set reserved_pitch [expr {[$layer getPitch] / double($dbu)}]
set reserved_offset [expr {[$layer getOffset] / double($dbu)}]
if {abs($reserved_pitch - $track_pitch_y) > 1e-6} {
    error "rules: $reserved_layer pitch $reserved_pitch differs from the flow's $track_pitch_y"
}

# Make the band a minimum wire with its spacing on each side
set wire_width [expr {[$layer getWidth] / double($dbu)}]
set wire_spacing [expr {[$layer getSpacing] / double($dbu)}]
set reserved_band [expr {$wire_width + 2 * $wire_spacing}]
puts [format "rules: every %dth %s track from phase %d is reserved, pitch %.3f um, band %.3f um" \
    $reserved_every $reserved_layer $reserved_phase $reserved_pitch $reserved_band]

# Clock nets above the leaves on the top signal layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set clock_layers {}
for {set level [expr {$top_level - $clock_layer_count + 1}]} {$level <= $top_level} {incr level} {
    lappend clock_layers [[$tech findRoutingLayer $level] getName]
}
puts "rules: clock nets above the leaf buffers on [join $clock_layers { and }]"

# Write the rules for the later stages
set rules [open $rules_dir/rules.tcl w]
puts $rules "set padding_masters {$padding_masters}"
puts $rules "set reserved_pitch $reserved_pitch"
puts $rules "set reserved_offset $reserved_offset"
puts $rules "set reserved_band $reserved_band"
puts $rules "set clock_layers {$clock_layers}"
close $rules
