source $::env(FLOW_DIR)/corners.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/flow_limits.tcl
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Placement estimates read the routed cluster 1.1 ns too optimistic on its worst path, so
# this round repairs against extraction. The rules are nominal: capacitance is scaled by
# 1.12 at slow and 0.88 at fast, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/eco_fast.spef
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
detailed_placement
check_placement -verbose

# REROUTE
# An incremental reroute kept stale diagonal segments at the SRAM pins (DRT-1010), so
# every signal wire is taken up and the block is routed again from a fresh global route.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set routing_adjustments [dict create \
    beam_cluster [list Metal2 0.65 Metal3 0.5 Metal4-$max_layer 0.15] \
    cpt_top [list Metal2 0.4 Metal3 0.3 Metal4-$max_layer 0.1]]
foreach {layers adjustment} [dict get $routing_adjustments $level] {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
set congestion_options [dict create beam_cluster {-congestion_iterations 50} \
    cpt_top {-congestion_iterations 5 -allow_congestion}]
global_route {*}[dict get $congestion_options $level] -congestion_report_file $out/eco.congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 \
    {*}[dict get {beam_cluster {} cpt_top {-allow_congestion}} $level]
check_placement -verbose
global_connect
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
# At the top the guides come from a global route that ended with congestion, and a diode
# repair without -allow_congestion marks them congested, which stops detailed routing
# (DRT-0352, run top-9).
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 \
        {*}[dict get {beam_cluster {} cpt_top {-allow_congestion}} $level]
    global_connect
    detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/eco.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# REPORT
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_slow.spef
read_spef -corner slow $out/eco_slow.spef
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco.electrical.rpt
