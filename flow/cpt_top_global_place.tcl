source $::env(FLOW_DIR)/load.tcl
read_db $out/tap.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# GLOBAL PLACEMENT AT THE TOP
# The placer's first timing-driven step keeps the buffers that its repair inserts while the
# cells are still bunched (overflow 0.634, about 42,600 um2 of buffers at the top). Those
# buffers made the top's placement unstable: on cluster views that differ by picoseconds, the
# 32 registers of u_dyn_interp/target_epoch spread over 870 um instead of 213 um, and the
# carry chain to offset[31] read -2.930 ns at the place stage (run top-16). With
# -keep_resize_below_overflow 0 the placer uses that repair only to weight nets and takes
# its buffers out again, and the place stage repairs the finished placement: +0.031 ns on
# both clusters' views (trial top-16-virtual). The cluster keeps the default, since the same
# setting there gave -1.240 ns at its place stage against +0.060 ns. Apart from that option
# this script is the shared global placement script.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
    -pad_left 1 -pad_right 1

# SCAN STITCHING
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffers from timing-driven placement need their supplies
global_connect

# REPORT
set stage global_place
source $::env(FLOW_DIR)/report.tcl

write_db $out/global_place.odb
