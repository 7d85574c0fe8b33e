set check "INSERTION DELAY"
source checks/timing/view.tcl

set cluster_limit 2.7
set hierarchy_limit 5.1
set working_target 4.3
set sinks [clock_sinks clk_core]
if {![dict size $sinks]} {
    abort "clk_core reaches no register"
}
set failures {}

proc judge {label arrivals limit} {
    lassign [statistics [dict values $arrivals]] least most mean
    set worst [lindex [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0]
    puts [format "%s: %d sinks, max %.3f ns at %s, mean %.3f ns, limit %.1f ns" \
        $label [dict size $arrivals] $most $worst $mean $limit]
    if {$most > $limit} {
        lappend ::failures [format "%s %.3f ns over %.1f ns" $label $most $limit]
    }
}

if {$level eq "beam_cluster"} {
    judge "cluster, from clk_core" $sinks $cluster_limit
} else {
    # THROUGH THE HIERARCHY
    set inside {}
    foreach instance $clusters {
        dict for {pin arrival} $sinks {
            if {[string match $instance/* $pin]} {
                dict set inside $pin $arrival
            }
        }
    }
    if {![dict size $inside]} {
        abort "no cluster register is clocked by clk_core"
    }
    judge "cluster registers, from the top's clk_core" $inside $hierarchy_limit
    if {$::env(CORNER) eq "slow"} {
        lassign [statistics [dict values $inside]] least most mean
        puts [format "note: max %.3f ns and mean %.3f ns against the working target of %.1f ns at slow" $most $mean $working_target]
    }

    # INSIDE EACH CLUSTER
    # Counted from the arrival at the first cell that the cluster's clock port drives
    foreach instance $clusters {
        set start ""
        foreach pin [get_pins -of_objects [get_nets $instance/clk_core]] {
            if {[string match $instance/*/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
                if {$start eq "" || $arrival < $start} {
                    set start $arrival
                }
            }
        }
        if {$start eq ""} {
            abort "cannot find the cell behind $instance/clk_core"
        }
        set own {}
        dict for {pin arrival} $inside {
            if {[string match $instance/* $pin]} {
                dict set own $pin [expr {$arrival - $start}]
            }
        }
        judge "$instance, from its clk_core pin" $own $cluster_limit
    }
}

if {[llength $failures]} {
    puts "$check FAIL: [join $failures {, }] ($corner)"
    exit 1
}
puts "$check PASS ($corner)"
