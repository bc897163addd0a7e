# Cell census of a layout

source flow/settings.tcl

set def_file $::env(CENSUS_DEF)
set report_file $::env(CENSUS_REPORT)
set changes_file [expr {[info exists ::env(CENSUS_CHANGES)] ? $::env(CENSUS_CHANGES) : ""}]

# Read the spares that an ECO's change log names as used
set used_spares [dict create]
if {$changes_file ne ""} {
    puts "census: reading $changes_file"
    if {[catch {open $changes_file} changes]} {
        puts "census: FAIL change log $changes_file cannot be read: $changes"
        exit 1
    }
    set number 0
    while {[gets $changes line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0} {
            continue
        }
        set verb [lindex $words 0]
        if {$verb eq "used" && [llength $words] == 6 && [lindex $words 2] eq "group" && [lindex $words 4] eq "kind" &&
                [string is digit -strict [lindex $words 3]]} {
            if {[dict exists $used_spares [lindex $words 1]]} {
                puts "census: FAIL change log line $number names [lindex $words 1] as used a second time"
                exit 1
            }
            dict set used_spares [lindex $words 1] [list g[lindex $words 3] [lindex $words 5]]
        } elseif {!(($verb in {rerouted added removed resized moved} && [llength $words] == 2) ||
                    ($verb eq "connected" && [llength $words] == 3))} {
            puts "census: FAIL change log line $number is no line of a change log: [string trim $line]"
            exit 1
        }
    }
    close $changes
    puts "census: [dict size $used_spares] spare cells named as used"
}

foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
puts "census: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name stems that the flow's stages give the cells they add. A buffer or
# logic cell with none of them must carry a synthesis name, so a cell from
# a step that is not listed here fails the census.
set stem_kinds {
    input repair  output repair  fanout repair  load_slew repair  max_cap repair
    max_length repair  rebuffer repair  split repair  scan_enable_ repair  sram_input repair
    remap logic  clone logic
    hold hold
    scan_lockup_ lockup
    clkbuf clock  clkload clock  sram_clock_delay clock  sram_read_delay clock
}

proc name_stem {name} {
    if {[regexp {^([A-Za-z_]+?)\d+$} $name -> stem]} {
        return $stem
    }
    return ""
}

# A functional ECO copies cones of the patched netlist under their
# synthesis names behind eco<N>_cell_, adds its read path patch as
# eco<N>_read_ and its leaf buffers as eco<N>_clock_leaf_
proc eco_name {name} {
    if {[regexp {^eco\d+_cell_(.+)$} $name -> copied]} {
        return [list "" $copied]
    }
    if {[regexp {^eco\d+_read_} $name]} {
        return [list logic $name]
    }
    if {[regexp {^eco\d+_clock_leaf_\d+$} $name]} {
        return [list clock $name]
    }
    return [list "" $name]
}

# Spare cells carry the field's prefix, their group and their kind, and
# count apart from the design's cells
foreach setting {spare_prefix spare_groups spare_lower_row spare_upper_row} {
    if {![info exists $setting]} {
        puts "census: FAIL $setting is not set in flow/settings.tcl"
        exit 1
    }
}
set spare_masters [dict create]
foreach {kind master padded} [concat $spare_lower_row $spare_upper_row] {
    dict set spare_masters $kind $master
}

proc spare_name {name master} {
    global spare_prefix spare_masters
    if {[string first $spare_prefix $name] != 0} {
        return ""
    }
    if {![regexp {^g(\d+)_(\w+)$} [string range $name [string length $spare_prefix] end] -> group kind] ||
            ![dict exists $spare_masters $kind]} {
        error "spare cell of no kind of the group"
    }
    if {[dict get $spare_masters $kind] ne $master} {
        error "spare $kind is not [dict get $spare_masters $kind]"
    }
    return [list g$group $kind]
}

# Synthesis names its own cells _N_ and keeps the RTL path in the others
proc synthesis_name {name} {
    return [expr {[regexp {^_\d+_$} $name] || [string first . $name] >= 0}]
}

# Find the edge-triggered registers
set edge_triggered [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set edge_triggered [sta::sta_to_db_inst $cell] 1
}

# Describe each master once from its LEF class, pins and timing view
proc master_traits {master} {
    global traits
    set name [$master getName]
    if {[info exists traits($name)]} {
        return $traits($name)
    }
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    set trait [dict create class [$master getType] block [$master isBlock] inputs $inputs outputs $outputs \
        timed 0 buffer 0 inverter 0 sequential 0 clock_gate 0 clock_pins {}]
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] == 1} {
        dict set trait timed 1
        foreach property {is_buffer is_inverter is_sequential is_clock_gate} key {buffer inverter sequential clock_gate} {
            dict set trait $key [get_property $lib_cell $property]
        }
        foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
            if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
                dict lappend trait clock_pins [get_name $lib_pin]
            }
        }
    }
    set traits($name) $trait
    return $trait
}

# Find the clock nets: back from every clock pin of a register, clock gate
# or SRAM, through buffers, inverters and clock gates
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set pending {}
foreach inst [$block getInsts] {
    set trait [master_traits [$inst getMaster]]
    if {![dict get $trait sequential] && ![dict get $trait block] && ![dict get $trait clock_gate]} {
        continue
    }
    foreach pin [dict get $trait clock_pins] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend pending $net
        }
    }
}
set clock_nets [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
        continue
    }
    set trait [master_traits [$driver getMaster]]
    if {[dict get $trait buffer] || [dict get $trait inverter]} {
        set upstream [dict get $trait inputs]
    } elseif {[dict get $trait clock_gate]} {
        set upstream [dict get $trait clock_pins]
    } else {
        continue
    }
    foreach pin $upstream {
        set input_net [[$driver findITerm $pin] getNet]
        if {$input_net ne "NULL"} {
            lappend pending $input_net
        }
    }
}
puts "census: [dict size $clock_nets] clock nets"

# Sort every cell into one kind, or note why it fits none
proc classify {inst} {
    global stem_kinds fill_cells clock_nets edge_triggered
    set master [$inst getMaster]
    set trait [master_traits $master]
    lassign [eco_name [$inst getName]] eco_kind name
    set stem [name_stem $name]
    set named_kind [expr {[dict exists $stem_kinds $stem] ? [dict get $stem_kinds $stem] : $eco_kind}]
    set class [dict get $trait class]

    if {[dict get $trait block]} {
        return macro
    }
    if {[spare_name [$inst getName] [$master getName]] ne ""} {
        return spare
    }
    switch -glob -- $class {
        CORE_SPACER {
            return [expr {[$master getName] in $fill_cells ? "fill" : "decap"}]
        }
        CORE_WELLTAP - ENDCAP* {
            return tap
        }
        CORE_ANTENNACELL {
            return antenna
        }
    }
    if {![dict get $trait timed]} {
        error "no timing view for [$master getName]"
    }
    if {[llength [dict get $trait inputs]] == 0 && [dict get $trait outputs] > 0} {
        return tie
    }
    if {[dict get $trait clock_gate]} {
        return clock_gate
    }
    if {[dict get $trait sequential]} {
        if {[dict exists $edge_triggered $inst]} {
            return flop
        }
        if {$named_kind eq "lockup"} {
            return lockup
        }
        error "latch outside the scan stitch"
    }
    if {[dict get $trait buffer] || [dict get $trait inverter]} {
        set input_net [[$inst findITerm [lindex [dict get $trait inputs] 0]] getNet]
        if {$input_net ne "NULL" && [dict exists $clock_nets $input_net]} {
            return clock
        }
        if {$named_kind eq "clock"} {
            error "clock tree buffer off the clock nets"
        }
        if {$named_kind in {repair hold logic}} {
            return $named_kind
        }
        if {[synthesis_name $name]} {
            return logic
        }
        error "buffer that no stage of the flow names so"
    }
    if {$named_kind eq "logic" || ($named_kind eq "" && [synthesis_name $name])} {
        return logic
    }
    error "logic cell that no stage of the flow names so"
}

set kinds {
    logic       "logic"
    flop        "flip-flops"
    tie         "tie cells"
    clock       "clock tree buffers and inverters"
    hold        "hold delay cells"
    repair      "repair buffers"
    lockup      "lockup latches"
    clock_gate  "clock gates"
    spare       "spare cells"
    macro       "SRAM macros"
    fill        "fill"
    tap         "tap"
    decap       "decap"
    antenna     "antenna diodes"
}
set placed_kinds {logic flop tie clock hold repair lockup clock_gate spare}

# Count the used spares apart from the free ones, both among the placed cells
if {$changes_file ne ""} {
    set split_kinds {}
    foreach {kind label} $kinds {
        if {$kind eq "spare"} {
            lappend split_kinds spare_used "used spare cells" spare "free spare cells"
        } else {
            lappend split_kinds $kind $label
        }
    }
    set kinds $split_kinds
    lappend placed_kinds spare_used
}
foreach kind [dict keys $kinds] {
    set count($kind) 0
    set area($kind) 0.0
}
# Write each cell's kind for the power by class, when asked
set classes_file ""
if {[info exists ::env(CENSUS_CLASSES)] && $::env(CENSUS_CLASSES) ne ""} {
    set classes_file [open $::env(CENSUS_CLASSES) w]
}
set failures {}
foreach inst [$block getInsts] {
    if {[catch {classify $inst} kind]} {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]): $kind"
        continue
    }
    set master [$inst getMaster]
    if {$kind eq "spare" && [dict exists $used_spares [$inst getName]]} {
        set kind spare_used
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$classes_file ne ""} {
        puts $classes_file "[$inst getName] $kind"
    }
    dict incr masters($kind) [$master getName]
    if {$kind in {spare spare_used}} {
        lassign [spare_name [$inst getName] [$master getName]] group spare_kind
        dict lappend spare_members $group $spare_kind
        dict incr spare_kinds $spare_kind
        if {$kind eq "spare"} {
            dict incr free_kinds $spare_kind
        } else {
            dict lappend used_groups $group $spare_kind
        }
    }
}

# Find each used spare of the change log in the layout, as the cell its name gives
set used_failures {}
dict for {name place} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend used_failures "$name is named as used but is not in the layout"
    } elseif {[catch {spare_name $name [[$inst getMaster] getName]} named] || $named eq ""} {
        lappend used_failures "$name is named as used but is no spare cell"
    } elseif {$named ne $place} {
        lappend used_failures "$name is named as used as the [lindex $place 1] of group [string range [lindex $place 0] 1 end]"
    }
}

# Count the complete spare groups
set complete_groups 0
set incomplete_groups {}
if {[info exists spare_members]} {
    dict for {group members} $spare_members {
        if {[llength [lsort -unique $members]] == [dict size $spare_masters]} {
            incr complete_groups
        } else {
            lappend incomplete_groups $group
        }
    }
}

# Print the table and write it with each kind's masters
set placed 0
set placed_area 0.0
set lines {}
foreach {kind label} $kinds {
    lappend lines [format "%-34s %8d %12.0f" $label $count($kind) $area($kind)]
    if {$kind in $placed_kinds} {
        incr placed $count($kind)
        set placed_area [expr {$placed_area + $area($kind)}]
    }
    if {$kind eq "clock_gate"} {
        lappend lines [format "%-34s %8d %12.0f" "placed cells without spares" $placed $placed_area]
    }
    if {$kind eq "spare"} {
        lappend lines [format "%-34s %8d %12.0f" "placed cells" $placed $placed_area]
    }
}
set report [open $report_file w]
puts $report "layout $def_file"
puts $report [format "%-34s %8s %12s" kind cells area_um2]
foreach line $lines {
    puts $report $line
    puts "census: $line"
}
foreach {kind label} $kinds {
    if {![info exists masters($kind)]} {
        continue
    }
    puts $report "\n$label"
    foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters($kind)] {
        puts $report [format "  %-32s %8d" $master $number]
    }
}
puts $report "\nspare cells by kind"
set by_kind {}
foreach {kind master} $spare_masters {
    set number [expr {[info exists spare_kinds] && [dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : 0}]
    puts $report [format "  %-8s %-24s %8d" $kind $master $number]
    lappend by_kind "$kind $number"
}
set spare_line "$complete_groups complete spare groups of [dict size $spare_masters] cells, $spare_groups stated"
puts $report "$spare_line, [llength $incomplete_groups] incomplete"

# List the used spares and the free field left
if {$changes_file ne ""} {
    puts $report "\nused spare cells by group (change log $changes_file)"
    set used_names {}
    foreach name [lsort -dictionary [dict keys $used_spares]] {
        lassign [dict get $used_spares $name] group spare_kind
        set inst [$block findInst $name]
        set master [expr {$inst eq "NULL" ? "not in the layout" : [[$inst getMaster] getName]}]
        puts $report [format "  %-5s %-8s %-24s %s" $group $spare_kind $master $name]
        lappend used_names $name
    }
    puts $report "\nfree spare cells by kind"
    set free_by_kind {}
    foreach {spare_kind master} $spare_masters {
        set number [expr {[info exists free_kinds] && [dict exists $free_kinds $spare_kind] ? [dict get $free_kinds $spare_kind] : 0}]
        puts $report [format "  %-8s %-24s %8d" $spare_kind $master $number]
        lappend free_by_kind "$spare_kind $number"
    }
    set free_groups 0
    if {[info exists spare_members]} {
        dict for {group members} $spare_members {
            if {$group ni $incomplete_groups && !([info exists used_groups] && [dict exists $used_groups $group])} {
                incr free_groups
            }
        }
    }
    set touched [expr {[info exists used_groups] ? [lsort -dictionary [dict keys $used_groups]] : {}}]
    set free_line "$free_groups complete spare groups free of used cells, [llength $touched] with used cells"
    puts $report "$free_line[expr {[llength $touched] ? " ([join $touched {, }])" : ""}]"
    foreach failure $used_failures {
        puts $report "change log: $failure"
    }
}
foreach failure $failures {
    puts $report "unclassified $failure"
}
close $report
if {$classes_file ne ""} {
    close $classes_file
}
puts "census: spares by kind: [join $by_kind {, }]"
puts "census: $spare_line, [llength $incomplete_groups] incomplete"
if {$changes_file ne ""} {
    puts "census: used spares: [expr {[llength $used_names] ? [join $used_names {, }] : {none}}]"
    puts "census: free spares by kind: [join $free_by_kind {, }]"
    puts "census: $free_line"
}

foreach failure [lrange $failures 0 19] {
    puts "census: FAIL $failure"
}
set failed [expr {[llength $failures] > 0}]
if {$failed} {
    puts "census: FAIL [llength $failures] cells fit no kind"
}
if {$complete_groups != $spare_groups} {
    set absent {}
    for {set number 0} {$number < $spare_groups} {incr number} {
        if {![info exists spare_members] || ![dict exists $spare_members g$number] || "g$number" in $incomplete_groups} {
            lappend absent ${spare_prefix}g$number
        }
    }
    set named [join [lrange $absent 0 2] ", "]
    if {[llength $absent] > 3} {
        append named " and [expr {[llength $absent] - 3}] more"
    }
    puts "census: FAIL $complete_groups complete spare groups, $spare_groups stated[expr {[llength $absent] ? ", $named missing or incomplete" : ""}]"
    set failed 1
}
if {[llength $incomplete_groups] > 0} {
    set noun [expr {[llength $incomplete_groups] == 1 ? "group" : "groups"}]
    puts "census: FAIL [llength $incomplete_groups] incomplete spare $noun (first ${spare_prefix}[lindex $incomplete_groups 0])"
    set failed 1
}
foreach failure $used_failures {
    puts "census: FAIL $failure"
    set failed 1
}
if {$failed} {
    exit 1
}
if {$changes_file ne ""} {
    puts "census: $placed placed cells, [expr {$count(spare) + $count(spare_used)}] of them spares\
        ($count(spare_used) used, $count(spare) free), every cell classified"
} else {
    puts "census: $placed placed cells, $count(spare) of them spares, every cell classified"
}
