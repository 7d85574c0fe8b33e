# SKEW SCHEDULE
# One row an offset, tab-separated: a glob over clock pin names, the path it serves, the
# intended offset at slow and at fast (ns, positive is late) and the reason.
proc read_schedule {part} {
    set path constraints/$part.skew
    if {[info exists ::env(SKEW_SCHEDULE_$part)]} {
        set path $::env(SKEW_SCHEDULE_$part)
    }
    need $path "skew schedule"
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set rows {}
    set header {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string match #* [string trimleft $line]]} continue
        set fields [split $line "\t"]
        # Columns are found by name in the header, and further columns are allowed
        if {![llength $header]} {
            set header $fields
            foreach name {pins path slow_ns fast_ns reason} {
                if {$name ni $header} {
                    abort "$path line $number: the header has no $name column"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $header]} {
            abort "$path line $number has [llength $fields] fields, the header [llength $header]: $line"
        }
        foreach name $header value $fields {
            set cell($name) [string trim $value]
        }
        if {![string is double -strict $cell(slow_ns)] || ![string is double -strict $cell(fast_ns)]
            || $cell(pins) eq "" || $cell(path) eq "" || $cell(reason) eq ""} {
            abort "$path line $number cannot be read: $line"
        }
        # A row without taps is delayed at its own pins
        set taps [expr {[info exists cell(taps)] && $cell(taps) ne "" ? $cell(taps) : $cell(pins)}]
        lappend rows [dict create pins $cell(pins) path $cell(path) slow $cell(slow_ns) fast $cell(fast_ns) taps $taps line $number]
    }
    if {![llength $header]} {
        abort "$path has no header line"
    }
    puts "schedule $path: [llength $rows] rows"
    return $rows
}

# The rows that apply in this view, each with the scope its glob is matched in. In the flat
# top the cluster's rows apply under each cluster instance, and the top's rows only outside them.
proc view_schedule {} {
    set rows {}
    if {$::level eq "beam_cluster"} {
        foreach row [read_schedule beam_cluster] {
            lappend rows [dict merge $row {scope "" part beam_cluster}]
        }
        return $rows
    }
    foreach row [read_schedule cpt_top] {
        lappend rows [dict merge $row {scope "" part cpt_top}]
    }
    foreach row [read_schedule beam_cluster] {
        foreach instance $::clusters {
            lappend rows [dict merge $row [list scope $instance part beam_cluster]]
        }
    }
    return $rows
}

proc row_matches {row pin} {
    set scope [dict get $row scope]
    if {$scope ne ""} {
        return [string match $scope/[dict get $row pins] $pin]
    }
    foreach instance $::clusters {
        if {[string match $instance/* $pin]} {
            return 0
        }
    }
    return [string match [dict get $row pins] $pin]
}

# {pin row_index} for every scheduled clock pin; a pin in two rows fails the check
proc scheduled_pins {rows pins} {
    set found {}
    foreach pin $pins {
        set index 0
        foreach row $rows {
            if {[row_matches $row $pin]} {
                if {[dict exists $found $pin]} {
                    abort "$pin is in two rows of the schedule (lines [dict get [lindex $rows [dict get $found $pin]] line] and [dict get $row line])"
                }
                dict set found $pin $index
            }
            incr index
        }
    }
    return $found
}
