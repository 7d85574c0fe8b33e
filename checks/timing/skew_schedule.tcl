set check "SKEW SCHEDULE"
source checks/timing/view.tcl
source checks/timing/schedule.tcl

set tolerance 0.1
set largest 1.0
set rows [view_schedule]
set failures {}

# REFERENCE ARRIVALS
# Offsets count from the mean arrival of the domain's unscheduled registers.
set domain {}
set arrival {}
set reference {}
set reference_count {}
foreach clock [expr {$level eq "cpt_top" ? {clk_core clk_adc clk_host} : {clk_core}}] {
    set sinks [clock_sinks $clock]
    set free [dict remove $sinks {*}[dict keys [scheduled_pins $rows [dict keys $sinks]]]]
    if {![dict size $free]} {
        abort "$clock has no unscheduled register to count offsets from"
    }
    dict set reference $clock [lindex [statistics [dict values $free]] 2]
    dict set reference_count $clock [dict size $free]
    puts [format "%s: mean of %d unscheduled registers %.3f ns" $clock [dict size $free] [dict get $reference $clock]]
    dict for {pin time} $sinks {
        dict set domain $pin $clock
        dict set arrival $pin $time
    }
}

# ACHIEVED OFFSETS
set table {}
set pin_table {}
set matched [scheduled_pins $rows [dict keys $arrival]]
set index 0
foreach row $rows {
    set intent [dict get $row $::env(CORNER)]
    set glob [dict get $row pins]
    set offsets {}
    dict for {pin row_index} $matched {
        if {$row_index == $index} {
            dict set offsets $pin [expr {[dict get $arrival $pin] - [dict get $reference [dict get $domain $pin]]}]
        }
    }
    incr index
    if {[dict get $row part] ne $level} continue
    if {abs($intent) > $largest} {
        lappend failures [format "%s intends %.3f ns, more than %.1f ns" $glob $intent $largest]
    }
    if {![dict size $offsets]} {
        lappend failures "$glob matches no clock pin"
        lappend table [list $glob [dict get $row path] 0 $intent - - - -]
        continue
    }

    # Each pin is listed with the tap whose delay reaches it
    set behind {}
    foreach tap [get_pins -quiet [dict get $row taps]] {
        set tap_name [string map {\\ {}} [get_full_name $tap]]
        if {[dict exists $offsets $tap_name]} {
            dict set behind $tap_name $tap_name
            continue
        }
        foreach pin [get_fanout -from $tap -flat -endpoints_only] {
            set name [string map {\\ {}} [get_full_name $pin]]
            if {[dict exists $offsets $name]} {
                dict set behind $name $tap_name
            }
        }
    }
    dict for {pin offset} $offsets {
        set tap [expr {[dict exists $behind $pin] ? [dict get $behind $pin] : "-"}]
        lappend pin_table [list $pin $glob $tap [format %.4f $offset]]
    }

    lassign [statistics [dict values $offsets]] least most mean
    set missed 0
    set worst ""
    dict for {pin offset} $offsets {
        if {abs($offset - $intent) > $tolerance} {
            incr missed
        }
        if {$worst eq "" || abs($offset - $intent) > abs([dict get $offsets $worst] - $intent)} {
            set worst $pin
        }
    }
    if {$missed} {
        lappend failures [format "%s has %d of %d pins more than %.1f ns from %.3f ns (%s at %.3f ns)" \
            $glob $missed [dict size $offsets] $tolerance $intent $worst [dict get $offsets $worst]]
    }
    if {max(abs($least), abs($most)) > $largest} {
        lappend failures [format "%s reaches %.3f ns, more than %.1f ns" $glob [expr {abs($least) > abs($most) ? $least : $most}] $largest]
    }
    puts [format "%s (%s): %d pins, intended %.3f ns, achieved %.3f ns, spread %.3f ns" \
        $glob [dict get $row path] [dict size $offsets] $intent $mean [expr {$most - $least}]]
    lappend table [list $glob [dict get $row path] [dict size $offsets] $intent \
        [format %.3f $mean] [format %.3f [expr {$most - $least}]] [format %.3f $least] [format %.3f $most]]
}

# TABLES
# Each corner keeps its own rows, pins and reference means, and the report joins whichever
# corners have been measured.
set handle [open $out_dir/$level.skew.$::env(CORNER).tsv w]
foreach line $table {
    puts $handle [join $line "\t"]
}
close $handle
set handle [open $out_dir/$level.skew.pins.$::env(CORNER).tsv w]
puts $handle [join {pin row tap offset_ns} "\t"]
foreach line $pin_table {
    puts $handle [join $line "\t"]
}
close $handle
set handle [open $out_dir/$level.skew.reference.$::env(CORNER).tsv w]
dict for {clock mean} $reference {
    puts $handle [join [list clock $clock [dict get $reference_count $clock] [format %.4f $mean]] "\t"]
}
foreach {scope file} $spef_files {
    puts $handle [join [list parasitics [expr {$scope eq "" ? $level : $scope}] $file] "\t"]
}
close $handle
set measured {}
foreach side {slow fast} {
    dict set measured $side {}
    set file $out_dir/$level.skew.$side.tsv
    if {[file exists $file]} {
        set handle [open $file]
        foreach line [split [string trimright [read $handle] "\n"] "\n"] {
            if {$line ne ""} {
                dict set measured $side [lrange [split $line "\t"] 0 1] [lrange [split $line "\t"] 2 end]
            }
        }
        close $handle
    }
}
set handle [open $out_dir/$level.skew.rpt w]
puts $handle [join {pins path pin_count slow_intended_ns slow_achieved_ns slow_spread_ns fast_intended_ns fast_achieved_ns fast_spread_ns} "\t"]
foreach row $rows {
    if {[dict get $row part] ne $level} continue
    set key [list [dict get $row pins] [dict get $row path]]
    set line $key
    set count -
    foreach side {slow fast} {
        set values [list [dict get $row $side] - -]
        if {[dict exists $measured $side $key]} {
            lassign [dict get $measured $side $key] count intended achieved spread
            set values [list $intended $achieved $spread]
        }
        lappend line {*}$values
    }
    puts $handle [join [linsert $line 2 $count] "\t"]
}
close $handle

if {[llength $failures]} {
    puts "$check FAIL: [join $failures {; }] ($corner)"
    exit 1
}
puts "$check PASS: [llength $table] offsets within $tolerance ns of intent ($corner, table in $out_dir/$level.skew.rpt)"
