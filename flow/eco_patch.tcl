source $::env(FLOW_DIR)/corners.tcl

# FINAL DATABASE
# Written in a session of its own, since a database written after extraction lacks the
# router's minimum-area patches.
if {[info exists ::env(PATCH_STEP)] && $::env(PATCH_STEP) eq "final"} {
    read_db $out/patch.odb
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
    exit
}

read_db $out/eco3.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Nominal rules, with capacitance scaled by 1.12 as sign-off does at its slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/patch_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/patch_fast.spef
read_spef -corner slow $out/patch_slow.spef
read_spef -corner fast $out/patch_fast.spef

# CAPACITANCE LEFT BY THE ECO
# The ECO's repair_design sizes against wire load models, not the extracted wires, so a
# driver on a long routed net can keep a load over its Liberty limit: at run bc-15 the
# loop-state SRAM's A_DOUT[26] drove 112.1 fF against 64 fF at slow through all three
# rounds. Each such driver gets an eight-drive buffer beside it for its whole net.
report_check_types -max_capacitance -violators > $out/patch.capacitance.rpt
set drivers {}
foreach line [split [exec cat $out/patch.capacitance.rpt] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin]} {
        lappend drivers $pin
    }
}
puts "patch: [llength $drivers] drivers over their capacitance limit"

# HOLD LEFT BY THE ECO
# The ECO's hold repair can stop short of its margin (RSZ-0064), and the reroute below moves
# every wire: at run bc-15 the scan input of u_engine/code_phase[4] read +0.009 ns after the
# ECO and -0.0002 ns at sign-off once this stage had rerouted. Each endpoint under 0.02 ns of
# hold at fast that has 0.5 ns of setup or more gets a delay cell in front of it.
# A search frees the paths of the one before, so each is read out before the next.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0.02 -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [list [get_property $path endpoint] [get_property $path slack]]
}
set hold_pins {}
foreach end $hold_ends {
    lassign $end pin hold
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack]
    puts [format "patch: %s hold %.3f ns, setup %.3f ns" [get_full_name $pin] $hold $setup]
    if {$setup < 0.5} continue
    lappend hold_pins $pin
}
if {![llength $drivers] && ![llength $hold_pins]} {
    file copy -force $out/eco3.odb $out/patch.odb
    exit
}
remove_fillers

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routing_adjustments [dict create \
    beam_cluster [list Metal2 0.65 Metal3 0.5 Metal4-$max_layer 0.15] \
    cpt_top [list Metal2 0.4 Metal3 0.3 Metal4-$max_layer 0.1]]
foreach {layers adjustment} [dict get $routing_adjustments $level] {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
global_route -start_incremental

# BUFFERS
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach name $drivers {
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [get_nets [string map {\\[ [ \\] ]} [[$iterm getNet] getName]]]
    set loads [lmap load [get_pins -of_objects $net] {
        expr {[sta::sta_to_db_pin $load] eq $iterm ? [continue] : $load}
    }]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net_option {}
    if {[llength $loads] > 1} {
        set net_option [list -net $net]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins $loads \
        -location $location -buffer_name patch_buffer -net_name patch_net
    puts "patch: $name buffered for [llength $loads] loads"
    incr added
}

foreach pin $hold_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name patch_hold -net_name patch_hold_net
    incr added
}

# LEGALISATION
# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# As in the ECO rounds, only the new nets get new guides, and every wire is routed again.
set congestion_options [dict create beam_cluster {-congestion_iterations 50} \
    cpt_top {-congestion_iterations 5 -allow_congestion}]
global_route -end_incremental {*}[dict get $congestion_options $level] \
    -congestion_report_file $out/patch.congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
detailed_route -output_drc $out/patch.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 \
        {*}[dict get {beam_cluster {} cpt_top {-allow_congestion}} $level]
    global_connect
    detailed_route -output_drc $out/patch.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/patch.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/patch.odb
puts "patch: $added cells added"
