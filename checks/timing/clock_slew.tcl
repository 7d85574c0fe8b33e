set check "CLOCK SLEW"
if {![info exists ::env(LEVEL)]} {
    puts "$check FAIL: LEVEL is not set"
    exit 1
}
set level $::env(LEVEL)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]

# LIMIT IN THE CONSTRAINTS
# Only a set_max_transition with -clock_path limits the clock tree, so without one there is
# nothing to measure.
if {![file readable $sdc]} {
    puts "$check FAIL: constraints $sdc are missing"
    exit 1
}
set handle [open $sdc]
set text [string map {"\\\n" " "} [read $handle]]
close $handle
if {![regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    puts "$check PASS: $sdc sets no clock-path slew limit (set_max_transition -clock_path), so no clock pin has one"
    exit 0
}

# Each -clock_path limit is recorded as the SDC sets it: {clock {rise limit fall limit}}
set limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
    set value ""
    set edges {rise fall}
    set clock_path 0
    set objects {}
    foreach word $args {
        switch -- $word {
            -clock_path { set clock_path 1 }
            -data_path {}
            -rise { set edges rise }
            -fall { set edges fall }
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    lappend objects {*}$word
                }
            }
        }
    }
    if {$clock_path} {
        foreach clock $objects {
            if {[catch {get_name $clock} name]} {
                set name $clock
            }
            foreach edge $edges {
                dict set ::limits $name $edge $value
            }
        }
    }
    uplevel 1 [list sdc_max_transition {*}$args]
}

source checks/timing/view.tcl
if {![dict size $limits]} {
    abort "$sdc mentions a clock-path slew limit but none was set when it was read"
}

# SLEW AT EVERY CLOCK TREE PIN
# Buffer, gate and mux pins as well as register and macro clock pins. Antenna diodes on
# clock nets have no output and are left out.
set over {}
set counted 0
set worst {}
set drives {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set type [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $drives $type]} {
        dict set drives $type [llength [get_lib_pins -quiet -of_objects [get_lib_cells */$type] -filter "direction == output"]]
    }
    if {![dict get $drives $type]} continue
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $limits $name]} continue
        incr counted
        foreach edge {rise fall} {
            if {![dict exists $limits $name $edge]} continue
            set slew [get_property $pin slew_max_$edge]
            set limit [dict get $limits $name $edge]
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slew [get_full_name $pin] $limit]
            }
            if {$slew > $limit} {
                dict set over [get_full_name $pin] [format "%.3f ns %s, limit %.3f ns" $slew $edge $limit]
            }
        }
    }
}
if {!$counted} {
    abort "no clock tree pin carries a limited clock"
}
dict for {name figures} $worst {
    lassign $figures slew pin limit
    puts [format "%s: worst slew %.3f ns at %s, limit %.3f ns" $name $slew $pin $limit]
}
if {[dict size $over]} {
    set first [lindex [dict keys $over] 0]
    puts "$check FAIL: [dict size $over] of $counted clock tree pins over their limit, such as $first at [dict get $over $first] ($mode, $corner)"
    exit 1
}
puts "$check PASS: $counted clock tree pins within their limits ($mode, $corner)"
