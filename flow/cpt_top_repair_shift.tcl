source $::env(FLOW_DIR)/corners.tcl
read_db $out/repair.odb

# SHIFT MODE
# In shift every domain runs on clk_scan, so paths between the ADC, host and core domains
# and the scan chains meet hold checks that the functional mode never makes. Hold is
# repaired here with scan_en left free, as in the functional mode, so that chain and
# functional paths are both seen. The functional figures are read again at global route.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(FLOW_DIR)/flow_limits.tcl
source $::env(FLOW_DIR)/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "shift hold before repair: %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# HOLD REPAIR
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 8

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORT
set stage repair_shift
source $::env(FLOW_DIR)/report.tcl

write_db $out/repair.odb
