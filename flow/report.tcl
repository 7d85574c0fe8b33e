# SLOW CORNER TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set handle [open $out/$stage.summary w]
puts $handle [format "setup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f\ncell_area_um2 %.0f" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $area]
close $handle
puts [exec cat $out/$stage.summary]
