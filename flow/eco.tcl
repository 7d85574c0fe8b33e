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
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/eco_fast.spef
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

remove_fillers

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. Delay cells count
# as buffers and antenna diodes are ignored.
set buffer_masters [dict create]
proc port_logic {net} {
    global buffer_masters
    set logic {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set name [$master getName]
        if {![dict exists $buffer_masters $name]} {
            set cell [lindex [get_lib_cells -quiet $name] 0]
            dict set buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
        }
        if {![dict get $buffer_masters $name]} {
            lappend logic $iterm
        }
    }
    return $logic
}
proc unbuffered_ports {bterms} {
    lmap bterm $bterms {
        if {![llength [port_logic [$bterm getNet]]]} continue
        $bterm getName
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} continue
    lappend ports $bterm
}
puts "unbuffered ports before [llength [unbuffered_ports $ports]]"

# PLACEMENT BEFORE THE ECO
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# INCREMENTAL GLOBAL ROUTE
# The global router loads the stored guides here and from now on records each net that
# the repair touches.
set routing_adjustments [dict create \
    beam_cluster [list Metal2 0.65 Metal3 0.5 Metal4-$max_layer 0.15] \
    cpt_top [list Metal2 0.4 Metal3 0.3 Metal4-$max_layer 0.1]]
foreach {layers adjustment} [dict get $routing_adjustments $level] {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
global_route -start_incremental

# Buffers are placed just inside the core from their port
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set added 0
foreach bterm $ports {
    set net [$bterm getNet]
    set logic [port_logic $net]
    if {![llength $logic]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set port_net [get_nets [$net getName]]
    set loads [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap pin [get_pins -of_objects $port_net] {
            if {[sta::sta_to_db_pin $pin] ni $logic} continue
            set pin
        }]
    }
    set net_option {}
    if {[llength $loads] > 1} {
        set net_option [list -net $port_net]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 {*}$net_option -load_pins $loads \
        -location $location -buffer_name port_buffer -net_name port_net
    incr added
}
puts "$added port buffers added"

# Port nets and their buffers are held through repair. Removal and resizing would
# otherwise take the port buffers out again.
set held_nets [get_nets [lmap bterm $ports {[$bterm getNet] getName}]]
set held_cells [get_cells -of_objects [get_pins -of_objects $held_nets]]
set_dont_touch $held_nets
set_dont_touch $held_cells

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
unset_dont_touch $held_nets
unset_dont_touch $held_cells

# LEGALISATION
# Only new and resized cells may move, so every other net keeps its guides.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Only nets on new, resized or moved cells get new guides, and every other net keeps the
# guides of its routed database. The wires of every net are taken up all the same. The
# detailed router reads stored wires back with diagonal segments at the SRAM pins
# (DRT-1010), and with 1,848 of 56,428 nets taken up its first pass over the rest found
# 482,643 markers, mostly Metal3 shorts and Metal2 minimum area (run bc-7-inc3).
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]
            || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
puts "$changed cells added, resized or moved"
set congestion_options [dict create beam_cluster {-congestion_iterations 50} \
    cpt_top {-congestion_iterations 5 -allow_congestion}]
global_route -end_incremental {*}[dict get $congestion_options $level] \
    -congestion_report_file $out/eco.congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNA REPAIR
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

set drc_count 0
if {[file exists $out/eco.drc.rpt]} {
    set drc_count [regexp -all -line {^violation type} [exec cat $out/eco.drc.rpt]]
}
puts "eco drc markers $drc_count"

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# REPORT
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/eco_fast.spef
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "unbuffered ports after [llength [unbuffered_ports $ports]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco.electrical.rpt
