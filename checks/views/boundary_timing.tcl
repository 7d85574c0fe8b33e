set check "VIEWS TIMING"

proc abort {message} {
    puts "$::check FAIL: $message"
    exit 1
}

proc need {path what} {
    if {![file readable $path]} {
        abort "$what $path is missing"
    }
}

# A constraint or instance that matches nothing is only a warning in STA, so it stops here
proc run_checked {command} {
    set output ""
    if {[catch {sta::with_output_to_variable output $command} message]} {
        abort "$command: $message"
    }
    puts -nonewline $output
    if {[regexp -line {^Warning.*(not found|no valid objects|black box).*$} $output line]} {
        abort $line
    }
}

foreach name {SESSION MODE CORNER VIEWS_TOP VIEWS_CLUSTER OUT_DIR} {
    if {![info exists ::env($name)]} {
        abort "$name is not set"
    }
}
set session $::env(SESSION)
if {$session ni {hier flat}} {
    abort "SESSION must be hier or flat, not $session"
}
set mode $::env(MODE)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $::env(CORNER)]} {
    abort "CORNER must be slow or fast, not $::env(CORNER)"
}
set corner [dict get $corner_names $::env(CORNER)]
set sram_corner [string map {m40C m55C} $corner]
set top_views $::env(VIEWS_TOP)
set cluster_views $::env(VIEWS_CLUSTER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
    sta::set_thread_count $::env(THREADS)
}
source flow/kit.tcl
source flow/cpt_top.tcl

# The abstract may be optimistic by at most the hold uncertainty on any boundary path
set margin 0.05

# LIBRARIES AND NETLISTS
# The hierarchical session sees the top's SRAMs and the cluster's timing model, the flat
# one every SRAM kind and the cluster's netlist under each instance.
set cluster_lib $cluster_views/beam_cluster_$corner.lib
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro [expr {$session eq "hier" ? $sram_macros : $kit_srams}] {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
set netlists [list $top_views/cpt_top.v]
if {$session eq "hier"} {
    lappend libraries $cluster_lib
} else {
    lappend netlists $cluster_views/beam_cluster.v
}
set sdc $top_views/cpt_top.$mode.sdc
set top_spef $top_views/cpt_top_$corner.spef
set cluster_spef $cluster_views/beam_cluster_$corner.spef
foreach file [concat $libraries $netlists] {
    need $file "view"
}
need $sdc "constraints"
need $top_spef "parasitics"
if {$session eq "flat"} {
    need $cluster_spef "parasitics"
}

foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        abort "cannot read $library: $message"
    }
}
foreach netlist $netlists {
    if {[catch {read_verilog $netlist} message]} {
        abort "cannot read $netlist: $message"
    }
}
run_checked [list link_design cpt_top]
foreach instance $clusters {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "beam_cluster"} {
        abort "$instance is not a beam_cluster"
    }
    if {[get_property $cell is_hierarchical] != ($session eq "flat")} {
        abort "$instance is not linked to the cluster's [expr {$session eq "flat" ? "netlist" : "timing model"}]"
    }
}

# CONSTRAINTS AND PARASITICS
run_checked [list read_sdc $sdc]
set ::sta_recovery_removal_checks_enabled 1
foreach file [expr {$session eq "hier" ? [list $top_spef] : [list $top_spef $cluster_spef]}] {
    if {[catch {exec grep -m1 {^\*DIVIDER} $file} line] || [lindex $line 1] ne "/"} {
        abort "$file has no '/' divider"
    }
}
if {[catch {read_spef $top_spef} message]} {
    abort "cannot read $top_spef: $message"
}
set boundary_pins 0
if {$session eq "flat"} {
    foreach instance $clusters {
        if {[catch {read_spef -path $instance $cluster_spef} message]} {
            abort "cannot read $cluster_spef for $instance: $message"
        }
        incr boundary_pins [llength [get_pins $instance/*]]
    }
}

# A SPEF whose names miss the netlist is read with warnings only. A net that enters a
# cluster takes its two halves from two SPEFs, so up to one partly annotated driver per
# cluster pin is allowed in the flat session.
set report ""
sta::with_output_to_variable report { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    abort "cannot read the parasitic annotation report: $report"
}
set nets [llength [get_nets -hierarchical *]]
puts "parasitics: $unannotated of $nets nets' drivers unannotated, $partial partly"
if {$partial > $boundary_pins || $unannotated > 0.05 * $nets} {
    abort "the SPEF misses the netlist: $unannotated drivers unannotated and $partial partly, of $nets nets"
}
puts "$check: $session cpt_top, $mode mode, $corner, $sdc"

# BOUNDARY PINS
# The timing model's supply pins have no net in the logical netlist and are left out. A
# clock pin is known by the leaf pins of its net, since a hierarchical pin has no timing
# node of its own.
proc on_clock_net {net} {
    foreach leaf [get_pins -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf is_clock]} {
            return 1
        }
    }
    return 0
}

set pattern [expr {[info exists ::env(PINS)] ? $::env(PINS) : "*"}]
set pins {}
set unconnected {}
foreach instance $clusters {
    foreach pin [get_pins -quiet [lmap name $pattern {string cat $instance/ $name}]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            if {[get_property $pin name] ni {VDD VSS}} {
                lappend unconnected [get_full_name $pin]
            }
        } elseif {![on_clock_net $net]} {
            lappend pins $pin
        }
    }
}
if {[llength $unconnected]} {
    abort "cluster pins without a net: [join $unconnected {, }]"
}
if {![llength $pins]} {
    abort "the clusters have no data pins named $pattern"
}

# Worst path of each kind through a pin, by kind. A path under set_max_delay is a bound and
# any other a clocked check. A recovery check is taken with setup and a removal check with
# hold, because the timing model writes the reset pin's checks as setup and hold.
proc worst_paths {delay arguments} {
    set worst {}
    foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set kind [expr {[$path is_path_delay] ? "bound" : "clocked"}]
        if {![dict exists $worst $kind] || [get_property $path slack] < [get_property [dict get $worst $kind] slack]} {
            dict set worst $kind $path
        }
    }
    return $worst
}

proc name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

set checks {max setup min hold}
set rows_file $out_dir/boundary.hier.$mode.$::env(CORNER).tsv
if {$session eq "hier"} {
    # HIERARCHICAL SESSION
    # One row for each pin, check and kind: the pin, its direction, the path's top-side
    # point and its slack. An input is matched flat by its startpoint, an output by its
    # endpoint.
    set handle [open $rows_file w]
    set count 0
    foreach pin $pins {
        set direction [get_property $pin direction]
        set option [expr {$direction eq "input" ? "-to" : "-through"}]
        foreach {delay check_name} $checks {
            dict for {kind path} [worst_paths $delay [list $option $pin]] {
                set side [name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
                puts $handle [join [list [name $pin] $direction $check_name $kind $side [format %.4f [get_property $path slack]]] \t]
                incr count
            }
        }
    }
    close $handle
    if {!$count} {
        abort "no path crosses a cluster pin"
    }
    puts "$check: $count boundary paths through [llength $pins] cluster pins in $rows_file"
    exit 0
}

# FLAT SESSION
# Each hierarchical row is timed again through the same top-side point and cluster pin.
need $rows_file "hierarchical rows"
set rows {}
set handle [open $rows_file]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    lassign $fields pin direction check_name kind side slack
    if {[llength $fields] != 6 || $direction ni {input output} || $check_name ni {setup hold}
        || $kind ni {clocked bound} || ![string is double -strict $slack]} {
        close $handle
        abort "cannot parse $rows_file: $line"
    }
    lappend rows $fields
}
close $handle
if {![llength $rows]} {
    abort "$rows_file holds no path"
}

proc point {name} {
    set port [get_ports -quiet $name]
    return [expr {[llength $port] ? $port : [get_pins $name]}]
}

proc flat_arguments {pin direction side} {
    if {$direction eq "output"} {
        return [list -through [get_pins $pin] -to [point $side]]
    }
    if {[llength [get_ports -quiet $side]]} {
        return [list -from [get_ports $side] -through [get_pins $pin]]
    }
    return [list -through [get_pins $side] -through [get_pins $pin]]
}

set table {}
set failures {}
set timed {}
foreach row $rows {
    lassign $row pin direction check_name kind side hier_slack
    dict set timed [list $pin $check_name $kind] 1
    set delay [dict get {setup max hold min} $check_name]
    set flat [worst_paths $delay [flat_arguments $pin $direction $side]]
    if {![dict exists $flat $kind]} {
        lappend failures "$pin $check_name $kind from $side has no flat path"
        lappend table [list $pin $check_name $kind $hier_slack - - $side -]
        continue
    }
    set path [dict get $flat $kind]
    set flat_slack [get_property $path slack]
    set inner [name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    lappend table [list $pin $check_name $kind $hier_slack $flat_slack [expr {$hier_slack - $flat_slack}] $side $inner]
}

# Every kind of path that crosses a pin flat must be timed by the abstract as well
foreach pin $pins {
    foreach {delay check_name} $checks {
        dict for {kind path} [worst_paths $delay [list -through $pin]] {
            if {![dict exists $timed [list [name $pin] $check_name $kind]]} {
                set slack [get_property $path slack]
                lappend failures [format "%s %s %s at %.3f ns flat is not timed by the abstract" [name $pin] $check_name $kind $slack]
                lappend table [list [name $pin] $check_name $kind - $slack - [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
            }
        }
    }
}

# TABLE
set report $out_dir/boundary.$mode.$::env(CORNER).rpt
set handle [open $report w]
puts $handle [format "%-26s %-5s %-7s %8s %8s %9s  %s" pin check kind hier flat hier-flat "top side / cluster side"]
set compared {}
foreach entry [lsort -index 0 -dictionary $table] {
    lassign $entry pin check_name kind hier flat difference side inner
    set numbers [lmap value [list $hier $flat $difference] {
        if {$value eq "-"} {
            string cat -
        } else {
            format %.3f $value
        }
    }]
    puts $handle [format "%-26s %-5s %-7s %8s %8s %9s  %s / %s" $pin $check_name $kind {*}$numbers $side $inner]
    if {$difference ne "-"} {
        lappend compared [list $difference $pin $check_name $kind $hier $flat $side]
    }
}
close $handle
if {![llength $compared]} {
    abort "no boundary path was timed both ways"
}

# VERDICT
# By check and kind: paths, the most pessimistic and the most optimistic difference, and
# the paths on which the abstract is optimistic by more than the margin.
set compared [lsort -real -decreasing -index 0 $compared]
set groups {}
foreach entry $compared {
    lassign $entry difference pin check_name kind
    set group "$check_name $kind"
    dict lappend groups $group $difference
}
dict for {group differences} $groups {
    set over [llength [lmap value $differences {expr {$value > $margin ? $value : [continue]}}]]
    puts [format "%-14s %4d paths, hier-flat %+.3f to %+.3f ns, %d over +%.3f ns" \
        $group [llength $differences] [lindex $differences end] [lindex $differences 0] $over $margin]
    if {$over} {
        lappend failures [format "%s: %d paths where the abstract is more than %.3f ns optimistic" $group $over $margin]
    }
}
puts "most optimistic:"
foreach entry [lrange $compared 0 9] {
    lassign $entry difference pin check_name kind hier flat side
    puts [format "  %-26s %-5s %-7s hier %7.3f flat %7.3f difference %+.3f from %s" $pin $check_name $kind $hier $flat $difference $side]
}
set summary [format "%d paths, hier-flat from %+.3f to %+.3f ns (%s, %s; table in %s)" \
    [llength $compared] [lindex $compared end 0] [lindex $compared 0 0] $mode $corner $report]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "error: $failure"
    }
    puts "$check FAIL: [llength $failures] failures, $summary"
    exit 1
}
puts "$check PASS: $summary"
