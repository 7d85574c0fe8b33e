source $::env(FLOW_DIR)/corners.tcl

# ROUNDS
# The ECO runs three rounds, each in a session of its own. Round 1 repairs the routed
# database and writes eco1.odb; round 2 extracts that afresh and repairs what round 1 left,
# since round 1 sizes its new cells on nets that have no wires yet, and writes eco2.odb.
# Round 3 only trims the skew schedule on eco2.odb and writes eco3.odb (see SCHEDULE TRIM).
# A session of its own then writes the final database, DEF and netlist from eco3.odb.
#
# A round that changes nothing copies its source database unchanged. A database written in
# a session that has extracted parasitics lacks the router's minimum-area patches, since
# extraction drops them: a trial round 3 that wrote the top's database after extraction,
# with nothing to trim, gave 14,811 minimum-area markers in sign-off's DRC (trial
# top-16-virtual). A round that changes cells reroutes every net, which puts the patches
# back.
set eco_round $::env(ECO_ROUND)
if {$eco_round eq "final"} {
    read_db $out/eco3.odb
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
    exit
}
set source_db [dict get {1 route.odb 2 eco1.odb 3 eco2.odb} $eco_round]
# Round 3 changes cells only within one footprint, 3.84 um wide, so that no cell moves
set footprint_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_4}
proc round_cells {table} {
    global eco_round footprint_cells
    if {$eco_round < 3} {
        return $table
    }
    return [dict filter $table script {cell delay} {expr {$cell in $footprint_cells}}]
}
read_db $out/$source_db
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
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco$eco_round.electrical.rpt
set electrical [regexp -all {VIOLATED} [exec cat $out/eco$eco_round.electrical.rpt]]
puts [format "eco round %d on %s: setup %.3f ns, hold %.3f ns, %d electrical violations" \
    $eco_round $source_db $setup_wns $hold_wns $electrical]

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
set unbuffered [llength [unbuffered_ports $ports]]
puts "unbuffered ports before $unbuffered"

proc keep_source {} {
    global out source_db eco_round
    file copy -force $out/$source_db $out/eco$eco_round.odb
}
if {$eco_round == 2 && $setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0 && $unbuffered == 0} {
    puts "eco round 2: nothing to repair, $source_db kept"
    keep_source
    exit
}
remove_fillers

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

# SHIFT BALANCE (levels with clock muxes)
# In shift each domain takes clk_scan through its clock mux, and the clock tree stage
# balances the domains on placement estimates. Routed, the ADC and host registers landed
# 0.46 and 0.32 ns after the core's at slow (run top-11, sign-off's parasitics), and the
# port budgets count from the mean of all registers, so shift hold failed by 0.275 ns from
# scan_in[16] and adc_i into the ADC registers. Here the delay cells ahead of each mux's
# clk_scan input are resized on the extracted parasitics until each domain's shift mean lies
# within 0.1 ns of the core registers'. The shift clock is probed on the port while the muxes
# stay in functional mode, so a domain's shift mean is its functional mean moved by the
# difference of the two clocks' arrivals at its mux. The functional clocks never pass
# through these cells.
set shift_muxes {clk_core u_clkmux_core/u_mux clk_adc u_clkmux_adc/u_mux clk_host u_clkmux_host/u_mux}
set shift_changes 0
if {[$block findInst u_clkmux_adc/u_mux] ne "NULL"} {
    create_clock -name shift_probe -period 40.0 [get_ports clk_scan]
    set_propagated_clock [get_clocks shift_probe]
    proc arrival_at {pin_name clock} {
        set times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] $clock]
        return [expr {[lindex [dict values $times] 0] * 1e9}]
    }
    proc shift_means {muxes} {
        sta::delays_invalid
        set registers [::clock_arrival::latencies [::clock_arrival::macros]]
        set means [dict create]
        foreach {clock mux} $muxes {
            set times [lmap corners [dict values [dict get $registers $clock]] {
                expr {[lindex [dict values $corners] 0] * 1e9}
            }]
            dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] \
                - [arrival_at $mux/A0 $clock] + [arrival_at $mux/A1 shift_probe]}]
        }
        return $means
    }
    # The delay cells that feed a mux's clk_scan input, nearest the mux first
    proc shift_chain {block mux} {
        set chain {}
        set net [[[$block findInst $mux] findITerm A1] getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match *shift_delay_* [$driver getName]]} break
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        return $chain
    }
    # Slow-corner delays into a buf_16 input, as the clock tree stage uses them
    set delay_cells [round_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.10}]
    for {set step 0} {$step < 12} {incr step} {
        set means [shift_means $shift_muxes]
        set resized 0
        foreach {clock mux} [lrange $shift_muxes 2 end] {
            set late [expr {[dict get $means $clock] - [dict get $means clk_core]}]
            if {abs($late) <= 0.1} continue
            # The one resize whose change comes nearest the error without passing it by
            # more than 0.03 ns
            set best ""
            foreach inst [shift_chain $block $mux] {
                if {![dict exists $delay_cells [[$inst getMaster] getName]]} continue
                set delay [dict get $delay_cells [[$inst getMaster] getName]]
                dict for {candidate candidate_delay} $delay_cells {
                    set change [expr {$delay - $candidate_delay}]
                    if {$change * $late <= 0 || abs($change) > abs($late) + 0.03} continue
                    if {$best eq "" || abs($change) > abs([lindex $best 2])} {
                        set best [list $inst $candidate $change]
                    }
                }
            }
            if {$best eq ""} {
                puts [format "shift: %s %.3f ns from the core's mean, and no resize fits" $clock $late]
                continue
            }
            lassign $best inst candidate change
            puts [format "shift: %s %.3f ns from the core's mean; %s to %s" $clock $late [$inst getName] $candidate]
            replace_cell [$inst getName] $candidate
            incr resized
            incr shift_changes
        }
        if {!$resized} break
    }
    dict for {clock time} [shift_means $shift_muxes] {
        puts [format "shift: %s registers at %.3f ns mean, slow" $clock $time]
    }
    delete_clock [get_clocks shift_probe]
}

# SCHEDULE TRIM
# The skew stage sets each offset of the skew schedule on placement estimates. Routed and
# extracted, the offsets moved: at run bc-9 the accumulator banks of lane 0 landed 0.08 to
# 0.10 ns late against +0.50 ns and those of lane 1 up to 0.05 ns early; at run top-12
# u_dyn_table1 landed at -0.678 ns against -0.80 and the FIFO's B_CLK at -0.125 ns against 0.
# Here each tap's offset (the mean slow arrival of the clock pins behind it, less the mean of
# the clock's unscheduled registers, as the skew stage counts it) is brought towards its
# intent by resizing the delay cells ahead of the tap, one cell at a time. The table holds
# rough slow delays of each cell into a light load; it only orders the candidates, and each
# change is measured and kept only if it brings the offset nearer. A tap still more than
# 0.06 ns early once no resize helps gets one more delay cell, which adds about 0.1 ns at
# the least: on bc-9's routed database a buffer beside a pin 0.056 ns early left it 0.058 ns
# late. The slow corner decides, as in the skew stage; the fast offsets follow from the
# same cells. Rounds 1 and 2 stop within 0.04 ns of the intent.
#
# They measure each change on nets that have no wires yet, and routing moves the offsets
# again: at run bc-12 round 2 left lane 1's banks 1 and 2 at +0.540 and +0.529 ns, and the
# routed database read +0.583 and +0.572 ns against +0.50 at slow (sign-off's parasitics), 43
# pins more than 0.1 ns from the intent. Round 3 therefore trims the routed database of
# round 2 once more, within 0.02 ns: it only resizes within one footprint, so no cell moves
# and no net changes its length, adds no cell and repairs nothing. Such a round on a copy of
# bc-12's final database brought those banks to +0.502 and +0.488 ns, with setup +0.188 and
# hold +0.015 ns (run bc-12-trim, flow extraction).
set trim_cells [round_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.20
    sg13g2_buf_2 0.10 sg13g2_buf_4 0.08 sg13g2_buf_8 0.07}]
set trim_window [dict get {1 0.04 2 0.04 3 0.02} $eco_round]
set trim_rows {}
set handle [open constraints/$level.skew]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "schedule line has [llength $fields] fields, not 6: $line"
    }
    if {[lindex $fields 0] eq "pins"} continue
    lappend trim_rows $fields
}
close $handle

proc trim_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc trim_sta_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}
proc trim_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# The row's clock pins behind a tap: the tap itself, or those reached from the tap's cell
# through clock buffers, inverters and clock gates
proc trim_served {tap_iterm row_pins} {
    set tap_name [trim_sta_name "[[$tap_iterm getInst] getName]/[[$tap_iterm getMTerm] getName]"]
    if {[dict exists $row_pins $tap_name]} {
        return [list $tap_name]
    }
    set served {}
    set front [list [$tap_iterm getInst]]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set sink_inst [$sink getInst]
                    set name [trim_sta_name "[$sink_inst getName]/[[$sink getMTerm] getName]"]
                    if {[dict exists $row_pins $name]} {
                        lappend served $name
                    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$sink_inst getMaster] getName]]
                            && ![dict exists $seen [$sink_inst getName]]} {
                        dict set seen [$sink_inst getName] 1
                        lappend next $sink_inst
                    }
                }
            }
        }
        set front $next
    }
    return $served
}
# The schedule's delay cells ahead of a tap, nearest the tap first
proc trim_chain {tap_iterm} {
    set chain {}
    set net [$tap_iterm getNet]
    while {1} {
        set driver [trim_output $net]
        if {$driver eq "" || ![regexp {skew_delay_|trim_delay_} [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}
proc trim_mean {names} {
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $names {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
        set sum [expr {$sum + [dict get [lindex [dict values $arrival] 0] slow] * 1e9}]
    }
    return [expr {$sum / [llength $names]}]
}
# Brings the mean offset of the served pins behind a tap pin towards the intent, and
# returns the offset reached
set trimmed 0
proc trim_tap {label tap_iterm served reference intent} {
    global trim_cells trim_window trimmed eco_round block
    set tap [get_pins [trim_sta_name "[[$tap_iterm getInst] getName]/[[$tap_iterm getMTerm] getName]"]]
    set offset [expr {[trim_mean $served] - $reference}]
    set start $offset
    for {set step 0} {$step < 6 && abs($offset - $intent) > $trim_window} {incr step} {
        set error [expr {$offset - $intent}]
        # Resizes whose table change has the right sign and does not pass the intent by
        # more than 0.03 ns, the largest first
        set moves {}
        foreach inst [trim_chain $tap_iterm] {
            set master [[$inst getMaster] getName]
            if {![dict exists $trim_cells $master]} continue
            dict for {candidate delay} $trim_cells {
                set change [expr {$delay - [dict get $trim_cells $master]}]
                if {$change * $error >= 0 || abs($change) > abs($error) + 0.03} continue
                lappend moves [list $inst $candidate $change]
            }
        }
        set moves [lsort -decreasing -command {apply {{a b} {
            expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : abs([lindex $a 2]) > abs([lindex $b 2])}}}} $moves]
        set kept 0
        foreach move [lrange $moves 0 2] {
            lassign $move inst candidate change
            set previous [[$inst getMaster] getName]
            replace_cell [$inst getName] $candidate
            set measured [expr {[trim_mean $served] - $reference}]
            if {abs($measured - $intent) < abs($offset - $intent) - 0.005} {
                puts [format "%s: %s %s from %s to %s, %.3f to %.3f ns" \
                    $label [get_full_name $tap] [$inst getName] $previous $candidate $offset $measured]
                set offset $measured
                set kept 1
                incr trimmed
                break
            }
            replace_cell [$inst getName] $previous
        }
        if {$kept} continue
        # No resize helps: a tap that is still early gets a delay cell beside it
        if {$eco_round < 3 && $offset - $intent < -0.06} {
            set best ""
            dict for {candidate delay} $trim_cells {
                if {$delay > $intent - $offset + 0.03} continue
                if {$best eq "" || $delay > [dict get $trim_cells $best]} {
                    set best $candidate
                }
            }
            if {$best ne ""} {
                set box [$tap_iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
                incr trimmed
                insert_buffer -buffer_cell $best -net [get_nets -of_objects $tap] -load_pins [list $tap] \
                    -location [list $x $y] -buffer_name trim_delay_${eco_round}_$trimmed \
                    -net_name trim_net_${eco_round}_$trimmed
                set measured [expr {[trim_mean $served] - $reference}]
                puts [format "%s: %s gets %s, %.3f to %.3f ns" $label [get_full_name $tap] $best $offset $measured]
                set offset $measured
                continue
            }
        }
        break
    }
    puts [format "%s: %s, %d pins, %.3f ns against %.2f (was %.3f)" \
        $label [get_full_name $tap] [llength $served] $offset $intent $start]
    return $offset
}

if {[llength $trim_rows]} {
    # Every scheduled pin, and the reference of each clock
    set trim_scheduled [dict create]
    foreach row $trim_rows {
        foreach pin [get_pins [lindex $row 0]] {
            dict set trim_scheduled [get_full_name $pin] 1
        }
    }
    set trim_reference [dict create]
    set trim_clock_pins [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        set times {}
        dict for {pin corners} $pins {
            dict set trim_clock_pins [get_full_name $pin] $clock
            if {[dict exists $trim_scheduled [get_full_name $pin]]} continue
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
        if {[llength $times]} {
            dict set trim_reference $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    set trim_taps [dict create]
    foreach row $trim_rows {
        lassign $row pattern path slow fast taps reason
        set row_pins [dict create]
        foreach pin [get_pins $pattern] {
            dict set row_pins [get_full_name $pin] 1
        }
        foreach tap [get_pins $taps] {
            dict set trim_taps [get_full_name $tap] 1
            set tap_iterm [$block findITerm [trim_db_name [get_full_name $tap]]]
            set served [trim_served $tap_iterm $row_pins]
            if {![llength $served]} {
                error "schedule trim: no pin of $pattern behind [get_full_name $tap]"
            }
            set clock [dict get $trim_clock_pins [lindex $served 0]]
            trim_tap "schedule trim" $tap_iterm $served [dict get $trim_reference $clock] $slow
        }
    }

    # CLOCK GATE BALANCE
    # The tree builder balances gated branches against free ones coarsely. Routed, the loop
    # engine's gated registers reached a mean of 1.871 ns against 2.023 ns for the cluster's
    # unscheduled registers at slow, the earliest at 1.636 ns, which set the cluster's clk_core
    # spread of 0.607 ns against the specification's 0.6 (run bc-9). Each clock gate outside
    # the schedule whose registers' mean lies more than 0.1 ns ahead of its clock's is brought
    # to that mean by the same steps, at its clock input. Late gates are left as they are.
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(slgcp|lgcp)} [[$inst getMaster] getName]]} continue
        set gate_iterm [$inst findITerm CLK]
        if {[dict exists $trim_taps [trim_sta_name "[$inst getName]/CLK"]]} continue
        set served {}
        set behind [dict remove $trim_clock_pins [trim_sta_name "[$inst getName]/CLK"]]
        foreach name [trim_served $gate_iterm $behind] {
            if {![dict exists $trim_scheduled $name]} {
                lappend served $name
            }
        }
        if {![llength $served]} continue
        set clock [dict get $trim_clock_pins [lindex $served 0]]
        set reference [dict get $trim_reference $clock]
        if {[trim_mean $served] - $reference >= -0.1} continue
        trim_tap "gate balance" $gate_iterm $served $reference 0.0
    }
    puts "schedule trim and gate balance: $trimmed changes"
}
if {$eco_round == 3 && $trimmed == 0 && $shift_changes == 0} {
    puts "eco round 3: no offset to trim, $source_db kept"
    keep_source
    exit
}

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
# The net into each output port's buffer is held too. A repair that splits such a net's
# loads must put a buffer before the held port buffer, which it cannot do, and the session
# stops (RSZ-3006 on port_net14697 before port_buffer14699, trial top-16-virtual; the ECO
# names the net into an output port's new buffer port_net).
foreach bterm $ports {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set held_nets [concat $held_nets [get_nets [trim_sta_name [[$input getNet] getName]]]]
        }
    }
}
set_dont_touch $held_nets
set_dont_touch $held_cells

# REPAIR
# A net that the repair creates has no wires and no parasitics until it is routed, so the
# repair sees only its pins' capacitance. At run bc-8 it put a one-drive buffer on the step
# register's fan-out that drove 333 fF once routed (1.6 ns, the worst path), and a second
# round put another on 272 fF (run bc-8-eco2). At run bc-11 the second round mended a fan-out
# of nine, which the first round's hold buffers had made, with a two-drive buffer
# (g_lane[1].u_correlator/fanout24027) that drove 205 fF once routed: 0.55 ns, and the dump's
# beam sums went from +0.421 ns after the first round to -0.150 ns. The ECO's repair uses no
# buffer or inverter of less than four drives. Delay cells are buffers too: with the two-drive
# buffer barred, repair_design took sg13g2_dlygate4sd3_1 for its fan-out buffers
# (fanout23897 to fanout23900 on the reset and slot stems, 1.2 ns each), and the first round
# left -1.009 ns (run bc-12, first try). They are barred from the slew and setup repair and
# left to the hold repair, which is meant to add delay.
# Round 3 repairs nothing, since a cell that it added would again be sized on a net with no
# wires.
if {$eco_round < 3} {
    set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
    set_dont_use $delay_cells
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp
    unset_dont_use $delay_cells
    # Hold repair in the cluster may not cost setup. At run bc-10 the trim and the gate balance
    # made some captures later, and hold repair, allowed to cost setup, put a 0.63 ns delay cell
    # on the stem of u_slot_seq/slot[3] to mend a hold path into the loop engine or an
    # accumulator; that stem also feeds the dump's beam sums, whose setup then fell from met (the
    # repair's own estimate, +0.116 ns) to -0.489 ns after rerouting, and the final database read
    # -0.401 ns (flow extraction).
    repair_timing -hold -hold_margin 0.03 {*}[dict get {beam_cluster {} cpt_top {-allow_setup_violations}} $level]
}
unset_dont_touch $held_nets
unset_dont_touch $held_cells

# DIODES AT HARDENED BLOCKS
# A hardened block's abstract carries no wire inside the block, so the top's global route
# stage puts a diode beside each block input and each gate that a block output drives. A cell that
# this ECO puts on such a net had none: at run top-11 a port buffer fed by
# u_cluster0/scan_out[1] read an antenna ratio of 514.2 on the kit's stricter deck. Each
# block input and each gate on a block output's net gets a diode within 25 um, unless one
# is there already. The block's halo keeps the diodes at its inputs 15 um from the pins.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set eco_diodes 0
proc diode_near {net x y} {
    set reach [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}
proc add_diode {net x y} {
    global block diode_master diode_pin eco_diodes eco_round
    set inst [odb::dbInst_create $block $diode_master "eco${eco_round}_diode_$eco_diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    incr eco_diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            if {![diode_near $net [$box xMin] [$box yMax]]} {
                add_diode $net [$box xMin] [$box yMax]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]
                        || [[$sink_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
                lassign [$sink_inst getLocation] x y
                if {![diode_near $net $x $y]} {
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "$eco_diodes diodes added at hardened blocks"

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

write_db $out/eco$eco_round.odb
puts "unbuffered ports after [llength [unbuffered_ports $ports]]"
# The next round, or sign-off, measures this database afresh: extracting it again in this
# session counted the first extraction's scaling twice (runs bc-8 and top-11).
