source $::env(FLOW_DIR)/load.tcl
read_db $out/tap.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN STITCHING
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffers from timing-driven placement need their supplies
global_connect

# REPORT
set stage global_place
source $::env(FLOW_DIR)/report.tcl

write_db $out/global_place.odb
