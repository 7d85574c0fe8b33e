source $::env(FLOW_DIR)/corners.tcl
read_db $out/repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/flow_limits.tcl
source $::env(FLOW_DIR)/rc.tcl

# LEVEL HOOK
# A level may place cells before global routing: the top puts diodes at the cluster pins.
set hook $::env(FLOW_DIR)/${level}_pre_groute.tcl
if {[file exists $hook]} {
    source $hook
}

# LAYER ADJUSTMENTS
# Metal2 holds the cells' pin access and crowds first, so it and Metal3 are derated hard.
# The top's band carries the cluster buses lengthwise in 265 um of height, and its
# horizontal layers are derated less.
set routing_adjustments [dict create \
    beam_cluster [list Metal2 0.65 Metal3 0.5 Metal4-$max_layer 0.15] \
    cpt_top [list Metal2 0.4 Metal3 0.3 Metal4-$max_layer 0.1]]
foreach {layers adjustment} [dict get $routing_adjustments $level] {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer

# GLOBAL ROUTE
# The top's band still overflowed at the west end of the second table after 50 rounds, and
# further rounds ran for over half an hour without converging, so the top stops after 5 and
# leaves what is left to detailed routing
set congestion_options [dict create beam_cluster {-congestion_iterations 50} \
    cpt_top {-congestion_iterations 5 -allow_congestion}]
global_route {*}[dict get $congestion_options $level] -congestion_report_file $out/groute.congestion.rpt -verbose

# ANTENNA REPAIR
# The top's diodes are placed against the congestion that global routing left
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 \
    {*}[dict get {beam_cluster {} cpt_top {-allow_congestion}} $level]
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -global_routing
set stage groute
source $::env(FLOW_DIR)/report.tcl

write_db $out/groute.odb
