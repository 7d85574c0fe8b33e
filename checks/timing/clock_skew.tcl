set check "CLOCK SKEW"
source checks/timing/view.tcl
source checks/timing/schedule.tcl

set limit 0.6
set domains [expr {$level eq "cpt_top" ? {clk_core clk_adc clk_host} : {clk_core}}]
set rows [view_schedule]
set failures {}

# SPREAD OF UNSCHEDULED ARRIVALS
foreach clock $domains {
    set sinks [clock_sinks $clock]
    if {![dict size $sinks]} {
        abort "$clock reaches no register"
    }
    set scheduled [scheduled_pins $rows [dict keys $sinks]]
    set free [dict remove $sinks {*}[dict keys $scheduled]]
    if {![dict size $free]} {
        abort "every $clock register is in the schedule"
    }
    set ordered [lsort -stride 2 -index 1 -real $free]
    lassign [statistics [dict values $free]] earliest latest mean
    set spread [expr {$latest - $earliest}]
    puts [format "%s: %d registers (%d scheduled left out), %.3f ns at %s to %.3f ns at %s, mean %.3f ns, spread %.3f ns, limit %.1f ns" \
        $clock [dict size $free] [dict size $scheduled] $earliest [lindex $ordered 0] $latest [lindex $ordered end-1] $mean $spread $limit]
    if {$spread > $limit} {
        lappend failures [format "%s spread %.3f ns over %.1f ns" $clock $spread $limit]
    }
}

if {[llength $failures]} {
    puts "$check FAIL: [join $failures {, }] ($corner)"
    exit 1
}
puts "$check PASS ($corner)"
