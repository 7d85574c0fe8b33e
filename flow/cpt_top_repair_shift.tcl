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
# The margin covers the move from these placement estimates to the routed tree. With 0.03 ns
# this stage left shift hold at +0.028 ns, and sign-off read -0.011 ns at fast on the routed
# top, from host_in_data[2] into u_host_in_fifo/storage[4][2], 15 endpoints (trial on
# top-16-virtual's placement with the buffered far clock leaves). With 0.1 ns the same build
# read shift and functional hold +0.037 ns and setup +0.065 ns at sign-off. The larger margin
# also put a 0.27 ns delay cell on u_sample_seq/epoch_pulse ahead of the epoch carry chain:
# functional setup read -0.311 ns at global route, and +0.026 ns after the ECO's first round
# (flow extraction).
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORT
set stage repair_shift
source $::env(FLOW_DIR)/report.tcl

write_db $out/repair.odb
