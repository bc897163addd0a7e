# Port budgets as met

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
file mkdir $views_dir/reports

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/${views_name}_$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# Take the worst slack over each group's ports; a port under case analysis has none
set report [open $views_dir/reports/ports_$corner.rpt w]
puts $report [format "%-14s %5s %10s %10s" ports count setup_ns hold_ns]
foreach {name pattern} {
    beam_*      {beam_*}
    beamlet_in  {beamlet_in*}
    beamlet_out {beamlet_out*}
    clean_*     {clean_*}
    epoch       {epoch}
    ahb_in      {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_ready ahb_wdata* ahb_resetn}
    ahb_out     {ahb_rdata* ahb_readyout ahb_resp}
    rst_n       {rst_n}
    scan_out    {scan_out*}
} {
    set ports [get_ports $pattern]
    set slacks {}
    foreach side {max min} {
        set values [lmap port $ports {
            set value [get_property $port slack_$side]
            if {![string is double -strict $value] || abs($value) > 1e6} continue
            set value
        }]
        if {[llength $values] > 0} {
            lappend slacks [format %.3f [tcl::mathfunc::min {*}$values]]
        } else {
            lappend slacks --
        }
    }
    set line [format "%-14s %5d %10s %10s" $name [llength $ports] {*}$slacks]
    puts $report $line
    puts "views: $corner $line"
}
close $report
