source $::env(FLOW_DIR)/corners.tcl

# ROUNDS
# The stage runs up to three rounds, each in a session of its own, on eco3.odb and then on
# the round before. A round reads the layout with extracted parasitics, mends what it finds
# and reroutes every net, which moves hold on paths that it did not touch: at run bc-15 one
# scan hop read +0.009 ns after the ECO and -0.0002 ns at sign-off once this stage had
# rerouted. So each reroute is judged again by the next round, and a round that finds
# nothing copies its database unchanged. The final session writes the final database from
# patch3.odb and then fails if hold, setup or capacitance misses remain.
set patch_round $::env(PATCH_ROUND)

# FINAL DATABASE
# Written before extraction, since a database written after extraction lacks the router's
# minimum-area patches.
if {$patch_round eq "final"} {
    read_db $out/patch3.odb
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
}
set source_db [dict get {1 eco3.odb 2 patch1.odb 3 patch2.odb final patch3.odb} $patch_round]
if {$patch_round ne "final"} {
    read_db $out/$source_db
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Nominal rules, with capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/patch_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/patch_fast.spef
read_spef -corner slow $out/patch_slow.spef
read_spef -corner fast $out/patch_fast.spef
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "patch round %s on %s: setup %.4f ns, hold %.4f ns" $patch_round $source_db $setup_wns $hold_wns]

# CAPACITANCE LEFT BY THE ECO
# The ECO's repair_design sizes against wire load models, not the extracted wires, so a
# driver on a long routed net can keep a load over its Liberty limit: at run bc-15 the
# loop-state SRAM's A_DOUT[26] drove 112.1 fF against 64 fF at slow through all three
# rounds. Each such driver gets an eight-drive buffer beside it for its whole net.
report_check_types -max_capacitance -violators > $out/patch$patch_round.capacitance.rpt
set drivers {}
foreach line [split [exec cat $out/patch$patch_round.capacitance.rpt] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin]} {
        lappend drivers $pin
    }
}
puts "patch: [llength $drivers] drivers over their capacitance limit"

# CLOSING CHECK
# Hold must keep 0.01 ns here, since this extraction read the scan hop of run bc-15 at
# +0.0067 ns where sign-off read -0.0002 ns.
set hold_floor 0.01
if {$patch_round eq "final"} {
    set faults {}
    if {$setup_wns < 0} {
        lappend faults [format "setup %.4f ns" $setup_wns]
    }
    if {$hold_wns < $hold_floor} {
        lappend faults [format "hold %.4f ns" $hold_wns]
    }
    if {[llength $drivers]} {
        lappend faults "[llength $drivers] drivers over their capacitance limit"
    }
    if {[llength $faults]} {
        report_checks -path_delay min -group_path_count 5 -format end
        error "patch: the final database misses [join $faults {, }]"
    }
    exit
}

# HOLD LEFT BY THE ECO OR BY A REROUTE
# The ECO's hold repair can stop short of its margin (RSZ-0064). Each endpoint under 0.02 ns
# of hold at fast after the ECO, or under the closing floor after a reroute here, that has
# 0.5 ns of setup or more gets a delay cell in front of it.
# A search frees the paths of the one before, so each is read out before the next.
set hold_margin [expr {$patch_round == 1 ? 0.02 : $hold_floor}]
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [list [get_property $path endpoint] [get_property $path slack]]
}
set hold_pins {}
foreach end $hold_ends {
    lassign $end pin hold
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack]
    puts [format "patch: %s hold %.3f ns, setup %.3f ns" [get_full_name $pin] $hold $setup]
    if {$setup < 0.5 || [sta::sta_to_db_pin $pin] eq "NULL"} continue
    lappend hold_pins $pin
}
# SETUP LEFT BY THE ECO OR BY A REROUTE
# Hold repair can put a delay cell on a stem that a long path also takes: at the first make
# at bf918ae a 0.71 ns cell ahead of one scan hop left a correlator sum 0.093 ns short at slow.
# Each delay cell on the worst path of an endpoint under 0.05 ns of setup takes the fastest
# delay cell that keeps 0.03 ns of hold at fast on every path through it. The trials are
# undone here and the choices made again once the incremental route has begun.
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set delay_cells {}
foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} continue
        if {[get_property $cell ref_name] in $delay_masters && [get_full_name $cell] ni $delay_cells} {
            lappend delay_cells [get_full_name $cell]
        }
    }
}
set resized [dict create]
foreach name $delay_cells {
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set chosen $original
    foreach master [lrange $delay_masters [expr {[lsearch $delay_masters $original] + 1}] end] {
        replace_cell $cell $master
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -through $output] 0] slack]
        if {$hold < 0.03} break
        set chosen $master
    }
    replace_cell $cell $original
    puts [format "patch: %s on a setup path, %s kept as %s" $name $original $chosen]
    if {$chosen ne $original} {
        dict set resized $name $chosen
    }
}

if {![llength $drivers] && ![llength $hold_pins] && ![dict size $resized]} {
    file copy -force $out/$source_db $out/patch$patch_round.odb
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

dict for {name master} $resized {
    replace_cell [get_cells $name] $master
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
    -congestion_report_file $out/patch$patch_round.congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
detailed_route -output_drc $out/patch$patch_round.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 \
        {*}[dict get {beam_cluster {} cpt_top {-allow_congestion}} $level]
    global_connect
    detailed_route -output_drc $out/patch$patch_round.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/patch$patch_round.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/patch$patch_round.odb
puts "patch: $added cells added or resized"
