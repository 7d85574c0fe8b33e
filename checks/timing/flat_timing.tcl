set check "FLAT TIMING"
source checks/timing/view.tcl

# SLACK
set figures {}
set failures {}
foreach {name side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {$worst > 1e20} {
        abort "no $name path is timed"
    }
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts [format "%s: WNS %.3f ns, TNS %.3f ns, worst from %s" $name $worst $total $ends]
    lappend figures [format "%s WNS %.3f ns TNS %.3f ns" $name $worst $total]
    if {$worst < 0} {
        lappend failures [format "%s WNS %.3f ns" $name $worst]
    }
}

# WORST PATHS
set report $out_dir/flat_timing.$mode.$::env(CORNER).rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

set summary "[join $figures {, }] ($mode, $corner; paths in $report)"
if {[llength $failures]} {
    puts "$check FAIL: [join $failures {, }] ($mode, $corner; paths in $report)"
    exit 1
}
puts "$check PASS: $summary"
