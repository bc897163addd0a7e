# Check of the hand-off constraints against the signed-off ones

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set grade $::env(VIEWS_GRADE)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_file $views_dir/${views_name}_${grade}_${mode}_${corner}.sdc
set slack_file $views_dir/work/${grade}_${mode}_${corner}_slacks.txt

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/${views_name}_$corner.spef
read_sdc $sdc_file

# Refuse a file that still reads anything from outside
set source [open $sdc_file]
set text [read $source]
close $source
set failures {}
if {[regexp -line {^\s*source\s} $text]} {
    lappend failures "$sdc_file still sources a file"
}
foreach word {-reference_pin at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        lappend failures "$sdc_file still names $word"
    }
}

# Hold the file to its grade's core period. The slacks below are taken
# under the same period, so they cannot show a file of the wrong grade.
# Every set_max_delay of both modes bounds a path to one core period.
set core_period $::env(CORE_PERIOD)
set grade_name "[string map {p .} $grade] MHz grade"
if {$mode eq "func"} {
    set clock_period [get_property [get_clocks clk] period]
    if {abs($clock_period - $core_period) > 0.0005} {
        lappend failures [format "%s: clk period %.4f, not the core period %.4f of the %s" \
            $sdc_file $clock_period $core_period $grade_name]
    }
}
set bounds 0
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![regexp {^\s*set_max_delay\s.*\s(\S+)\s*$} $line -> bound]} {
        continue
    }
    incr bounds
    if {![string is double -strict $bound] || abs($bound - $core_period) > 0.0005} {
        lappend failures [format "%s: set_max_delay bound %s, not the core period %.4f of the %s" \
            $sdc_file $bound $core_period $grade_name]
    }
}
if {$bounds == 0} {
    lappend failures "$sdc_file: no set_max_delay bound"
}

# Compare every port's slack with the signed-off constraints. The plain
# delays lose the common clock path between the reference pin and the
# register, so they may be more pessimistic by that credit, never more
# optimistic.
set tolerance 0.001
set credit_limit 0.150
set checked 0
set worst_credit 0.0
set slacks [open $slack_file]
while {[gets $slacks line] >= 0} {
    lassign $line name signed_max signed_min
    set port [get_ports $name]
    foreach side {max min} signed [list $signed_max $signed_min] {
        set plain [get_property $port slack_$side]
        set signed_known [expr {[string is double -strict $signed] && abs($signed) < 1e6}]
        set plain_known [expr {[string is double -strict $plain] && abs($plain) < 1e6}]
        if {$signed_known != $plain_known} {
            lappend failures "$name $side: signed-off slack $signed, hand-off slack $plain"
            continue
        }
        if {!$signed_known} {
            continue
        }
        incr checked
        set credit [expr {$signed - $plain}]
        if {$credit < -$tolerance} {
            lappend failures [format "%s %s: hand-off slack %.4f above the signed-off %.4f" $name $side $plain $signed]
        } elseif {$credit > $credit_limit} {
            lappend failures [format "%s %s: hand-off slack %.4f more than %.3f ns below the signed-off %.4f" \
                $name $side $plain $credit_limit $signed]
        }
        set worst_credit [expr {max($worst_credit, $credit)}]
    }
}
close $slacks

if {$checked == 0} {
    lappend failures "no port slack compared"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "views: FAIL $failure"
    }
    error "views: $grade_name, $mode $corner constraints fail [llength $failures] checks"
}
puts [format "views: %s, %s %s constraints pass, %d bounds at the core period %.4f ns, %d port slacks within %.3f ns below the signed-off ones" \
    $grade_name $mode $corner $bounds $core_period $checked $worst_credit]
