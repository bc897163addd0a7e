# Buffer trees of high-fanout nets

# Split the points into groups of at most the fanout limit by halving the
# longer side of their box at a count that keeps whole groups on the left
proc split_groups {points limit} {
    set count [llength $points]
    if {$count <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $limit - 1) / $limit}]
    set left [expr {$limit * ($groups / 2)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $limit] \
        [split_groups [lrange $sorted $left end] $limit]]
}

# Pick the buffer for a group by the span of its loads
proc tree_buffer {group} {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    foreach {limit master} $::load_tree_buffers {
        if {$span <= $limit} {
            return $master
        }
    }
    return [lindex $::load_tree_buffers end]
}

# Build the tree level by level from the loads up to the root net. Each
# group gets one buffer at the center of its loads, which the legalizer
# then moves to a free site.
proc build_load_tree {root_name prefix limit} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    set points {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set load_count [llength $points]
    set level 0
    set made 0
    set tree_nets {}
    while {[llength $points] > $limit} {
        incr level
        set next {}
        foreach group [split_groups $points $limit] {
            set master [[ord::get_db] findMaster [tree_buffer $group]]
            set name $prefix$made
            incr made
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            lappend tree_nets $net
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$inst findITerm X] connect $net
            set input [$inst findITerm A]
            $input connect $root
            lappend next [list $input $x $y]
        }
        puts "load_tree: $root_name level $level, [llength $next] buffers"
        set points $next
    }
    puts "load_tree: $root_name, $made buffers in $level levels for $load_count loads"
    return $tree_nets
}

