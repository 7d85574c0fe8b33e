source $::env(FLOW_DIR)/corners.tcl
read_db $out/repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/rc.tcl

# LAYER ADJUSTMENTS
# Metal2 holds the cells' pin access and crowds first, so it and Metal3 are derated hard.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/groute.congestion.rpt -verbose

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -global_routing
set stage groute
source $::env(FLOW_DIR)/report.tcl

write_db $out/groute.odb
