source $::env(FLOW_DIR)/corners.tcl
read_db $out/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/flow_limits.tcl
source $::env(FLOW_DIR)/rc.tcl

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out/route.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNA REPAIR
# Detailed routing leaves a few long nets over the ratio that global routing estimated.
# Diodes need free sites, so fill comes after this.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    global_connect
    detailed_route -output_drc $out/route.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/route.antenna.rpt

# FILL
# Plain fill only: the kit's decap cells are left out
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

set drc_count 0
if {[file exists $out/route.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type} [exec cat $out/route.drc.rpt]]
}
puts "route drc markers $drc_count"

write_db $out/route.odb
