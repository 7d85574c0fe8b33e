source $::env(FLOW_DIR)/corners.tcl
read_db $out/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# FILL
# Plain fill only, placed ahead of detailed routing so the router sees it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1

# CHECKS
check_antennas -report_file $out/route.antenna.rpt
set drc_count 0
if {[file exists $out/route.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type} [exec cat $out/route.drc.rpt]]
}
puts "route drc markers $drc_count"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# REPORT
estimate_parasitics -placement
set stage route
source $::env(FLOW_DIR)/report.tcl
