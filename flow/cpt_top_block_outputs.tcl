source $::env(FLOW_DIR)/corners.tcl

# BUFFERS AT THE CLUSTERS' OUTPUTS
# The cluster's abstract gives each output pin the diffusion area of the cells that drive it
# inside the cluster, so the flow's antenna check and repair count that driver as protection
# on every layer of the top's net. In the layout the driver joins the pin through the
# cluster's own wiring, which can climb above the top's wire, and the kit's antenna deck made
# stricter by the recipe in 'signoff help closing' (a diode or driver counts only from the
# layer at which it joins) then sees the top's wire alone. At run top-20 the net from
# u_cluster3/meas_data[7] ran 721 um on Metal3 to one input of u_meas_packer/_1047_ and joined
# its diode only through Metal4: a Metal3 ratio of 639.7 and a cumulative 643.1, against 200
# (220 may stand). The same net in top-19's routing joined its diode lower, so whether such a
# net passes follows the router's choice.
#
# So each net that a cluster output drives and that runs more than 150 um on Metal2 or on
# Metal3 gets a buffer beside the cluster's pin, which takes every load of the net. The long
# wire is then driven from a cell's output at Metal1. 150 um of a 0.2 um wire over the
# 0.22 um2 of one small gate input is a ratio of about 136. The buffer's own input sees the
# few microns to the pin and the cluster's wiring behind it, which at the output pins climbs
# to Metal4 and joins its driver only at Metal5: a first run with buffers alone (top-21) put
# 38 gates beside the clusters' output pins over 200 on the stricter deck (up to 912.8 at
# Metal4; the one traced, on u_cluster3/meas_data[4], is a new buffer's input), since the
# diodes stayed on the far side. So each buffer gets a diode of its own on its input net,
# placed beside it. Buffers and diodes are legalised with every other cell locked, and every
# net is rerouted, as in the patch rounds.
set reach 150.0
read_db $out/patch3.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length on each layer, from the DEF of the patched layout (flow/layer_lengths.py)
write_def $out/block_outputs_in.def
set lengths [dict create]
foreach line [split [exec python3 $::env(FLOW_DIR)/layer_lengths.py $out/block_outputs_in.def] \n] {
    set fields [split $line " "]
    set per_layer [dict create]
    foreach pair [lrange $fields 1 end] {
        lassign [split $pair =] layer length
        dict set per_layer $layer $length
    }
    dict set lengths [lindex $fields 0] $per_layer
}
if {[dict size $lengths] < [llength [$block getNets]] / 2} {
    error "block outputs: layer lengths read for [dict size $lengths] of [llength [$block getNets]] nets"
}

set long_nets {}
set outputs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr outputs
        if {![dict exists $lengths [$net getName]]} {
            error "block outputs: no routed lengths for [$net getName]"
        }
        set per_layer [dict get $lengths [$net getName]]
        set longest 0.0
        foreach layer {Metal2 Metal3} {
            if {[dict exists $per_layer $layer]} {
                set longest [expr {max($longest, [dict get $per_layer $layer])}]
            }
        }
        if {$longest > $reach} {
            lappend long_nets [list $iterm $net $longest]
        }
    }
}
puts "block outputs: [llength $long_nets] of $outputs nets over $reach um on Metal2 or Metal3"
if {![llength $long_nets]} {
    file copy -force $out/patch3.odb $out/block_outputs.odb
    exit
}

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_layer 0.1
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
global_route -start_incremental

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set diodes 0
foreach entry $long_nets {
    lassign $entry iterm net longest
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sta_net [get_nets [string map {\\[ [ \\] ]} [$net getName]]]
    set loads {}
    foreach load [get_pins -of_objects $sta_net] {
        if {[sta::sta_to_db_pin $load] ne $iterm} {
            lappend loads $load
        }
    }
    foreach port [get_ports -quiet -of_objects $sta_net] {
        lappend loads $port
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $loads \
        -location $location -buffer_name block_output_buffer -net_name block_output_net
    set diode [odb::dbInst_create $block $diode_master "block_output_diode_[incr diodes]"]
    $diode setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    puts [format "block outputs: %s buffered, %.0f um on one layer, %d loads" $pin_name $longest [llength $loads]]
}

# LEGALISATION
# Only the new buffers and diodes move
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
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/block_outputs.congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
detailed_route -output_drc $out/block_outputs.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route -output_drc $out/block_outputs.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/block_outputs.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/block_outputs.odb
