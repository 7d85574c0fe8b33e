source $::env(FLOW_DIR)/load.tcl
read_db $out/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold eight sinks
# With the 16-drive buffer in the list the
# builder made every tree buffer of it (2,653, 119,000 um2).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -repair_clock_nets
set_propagated_clock [all_clocks]

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

# REPORT
set stage cts
report_clock_skew -digits 3 > $out/cts.skew.rpt
report_clock_latency -digits 3 > $out/cts.latency.rpt
source $::env(FLOW_DIR)/report.tcl

write_db $out/cts.odb
