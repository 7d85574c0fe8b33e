source $::env(FLOW_DIR)/corners.tcl

# SCHEDULE AGAINST FLAT TIMING
# The top's skew stage and the ECO's trim measure the SRAM clocks with the cluster's timing
# model, and the model reads them late. At run top-19 the ECO's last trim left
# u_dyn_table1/u_macro/A_CLK at -0.809 ns and u_meas_fifo/u_macro/A_CLK at -0.812 ns against
# -0.80 at slow, and the top timed flat through the clusters read -0.901 and -0.904 ns, the
# same on the flow's extraction as on sign-off's parasitics. Both pins hang on skew chains
# that start on the net of a cluster's clock tap (clock_tap_u_cluster1_2, clock_tap_u_cluster3_2),
# which also drives that cluster's clk_core pin. The model puts the pin's 155.8 fF on the
# net as one load, where flat timing sees the cluster's clock net through its resistance:
# the tap's output reads 0.032 ns later with the model, and the chain's first buffer 0.068 ns
# later. The rest, about 0.02 ns, is the reference: the flow counts the top's own registers
# and the four cluster clock pins, flat timing every unscheduled register through the
# clusters.
#
# So this stage, after the patch rounds and the buffers at the clusters' outputs, brings each of the top's scheduled pins to its
# intent as flat timing reads it. Each round extracts its database, times the top flat with
# the own skew schedule check (checks/timing/skew_schedule.tcl, on the flow's netlists and
# extraction of both levels, at slow), and takes the difference from the model's reading of
# the same pin as the model's error there. The delay cells of the pin's chain are then resized,
# measured with the model against the intent less that error, as the ECO's trim does. A
# resize is kept only if the SRAM's read paths keep 0.05 ns of setup at slow and its inputs
# 0.02 ns of hold at fast, or lose none where they had less. A round that resizes reroutes
# every net, as the patch rounds do, and the next round judges the reroute. The final session
# writes the final database from the second round and fails on a pin more than 0.08 ns from
# its intent flat (the own check allows 0.1 ns), or on the patch stage's closing faults.
set schedule_round $::env(SCHEDULE_ROUND)
set source_db [dict get {1 block_outputs.odb 2 schedule1.odb final schedule2.odb} $schedule_round]
set aim 0.03
# The flow's extraction reads hold at fast about 0.007 ns more optimistic than sign-off
set hold_keep 0.02
set tolerance 0.08
set hold_floor 0.01

read_db $out/$source_db
# Written before extraction, since a database written after extraction lacks the router's
# minimum-area patches
if {$schedule_round eq "final"} {
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Nominal rules, with capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off does
set tag schedule$schedule_round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${tag}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/${tag}_fast.spef
read_spef -corner slow $out/${tag}_slow.spef
read_spef -corner fast $out/${tag}_fast.spef
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "schedule round %s on %s: setup %.4f ns, hold %.4f ns" $schedule_round $source_db $setup_wns $hold_wns]

# FLAT OFFSETS
# The own check reads sign-off's folders, LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef;
# the flow's netlists and slow extraction of both levels are laid out the same way. The
# check exits 1 when a pin misses its window, so the run counts only if it wrote its pin
# table and ended on its verdict.
set view $out/${tag}_view
file delete -force $view $out/${tag}_flat
foreach {part netlist spef} [list \
        cpt_top [file normalize $out/${tag}.v] [file normalize $out/${tag}_slow.spef] \
        beam_cluster [file normalize $::env(BUILD)/beam_cluster/final.v] [file normalize $::env(BUILD)/beam_cluster/patch_slow.spef]] {
    file mkdir $view/$part/layout $view/$part/parasitics
    if {$part eq "cpt_top"} {
        write_verilog $netlist
    }
    file copy $netlist $view/$part/layout/final.v
    file copy $spef $view/$part/parasitics/slow_1p08V_125C.spef
    # The check refuses parasitics older than the level's final database
    file mtime $view/$part/parasitics/slow_1p08V_125C.spef [clock seconds]
}
set flat_log $out/${tag}_flat.log
set status [catch {exec env BUILD=$::env(BUILD) THREADS=$::env(THREADS) OUT_DIR=$out/${tag}_flat \
    SIGNOFF_DIR=$view SOURCE=signoff LEVEL=cpt_top MODE=func CORNER=slow \
    sta -no_init -no_splash -exit checks/timing/skew_schedule.tcl > $flat_log 2>@1} message]
set verdict [regexp -line -inline {^SKEW SCHEDULE (PASS|FAIL): .*$} [exec cat $flat_log]]
set table $out/${tag}_flat/cpt_top.skew.pins.slow.tsv
if {![llength $verdict] || ![file exists $table]} {
    error "schedule: the flat timing run did not finish (see $flat_log): $message"
}
puts "schedule: flat check: [lindex $verdict 0]"
set flat [dict create]
set handle [open $table]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin row tap offset
    dict set flat $pin $offset
}
close $handle

# SCHEDULE
set rows {}
set handle [open constraints/$level.skew]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "schedule line has [llength $fields] fields, not 6: $line"
    }
    if {[lindex $fields 0] eq "pins"} continue
    lappend rows $fields
}
close $handle

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# The schedule's delay cells ahead of a pin, nearest the pin first
proc delay_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver [output_of $net]
        if {$driver eq "" || ![regexp {skew_delay_|trim_delay_} [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# The model's offsets, as the ECO's trim counts them: the mean slow arrival of the row's
# pins less the mean of the clock's unscheduled register pins
set scheduled [dict create]
foreach row $rows {
    foreach pin [get_pins [lindex $row 0]] {
        dict set scheduled [get_full_name $pin] 1
    }
}
set reference [dict create]
set clock_of [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
        dict set clock_of [get_full_name $pin] $clock
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        lappend times [expr {[dict get $corners slow] * 1e9}]
    }
    if {[llength $times]} {
        dict set reference $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}
proc model_offset {names} {
    global reference clock_of
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $names {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
        set sum [expr {$sum + [dict get [lindex [dict values $arrival] 0] slow] * 1e9}]
    }
    return [expr {$sum / [llength $names] - [dict get $reference [dict get $clock_of [lindex $names 0]]]}]
}
proc flat_offset {names} {
    global flat
    set sum 0.0
    foreach name $names {
        if {![dict exists $flat $name]} {
            error "schedule: the flat timing run has no offset for $name"
        }
        set sum [expr {$sum + [dict get $flat $name]}]
    }
    return [expr {$sum / [llength $names]}]
}

# The SRAM's read paths at slow and its inputs' hold at fast. A search frees the paths of
# the one before, so each slack is read out at once.
proc worst_slack_of {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    return [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
}
proc sram_slacks {macro} {
    set clocks [get_pins -quiet $macro/*_CLK]
    set inputs [get_pins -quiet $macro/* -filter "direction == input"]
    return [list [worst_slack_of -path_delay max -from $clocks] \
        [worst_slack_of -path_delay min -corner fast -to $inputs]]
}

# CLOSING CHECK
if {$schedule_round eq "final"} {
    set faults {}
    foreach row $rows {
        lassign $row pattern path intent
        foreach pin [get_pins $pattern] {
            set offset [flat_offset [list [get_full_name $pin]]]
            puts [format "schedule: %s flat %.3f ns against %.2f" [get_full_name $pin] $offset $intent]
            if {abs($offset - $intent) > $tolerance} {
                lappend faults [format "%s at %.3f ns flat against %.2f" [get_full_name $pin] $offset $intent]
            }
        }
    }
    if {$setup_wns < 0} {
        lappend faults [format "setup %.4f ns" $setup_wns]
    }
    if {$hold_wns < $hold_floor} {
        lappend faults [format "hold %.4f ns" $hold_wns]
    }
    report_check_types -max_capacitance -violators > $out/schedule_final.capacitance.rpt
    set over [regexp -all {VIOLATED} [exec cat $out/schedule_final.capacitance.rpt]]
    if {$over} {
        lappend faults "$over drivers over their capacitance limit"
    }
    if {[llength $faults]} {
        error "schedule: the final database misses [join $faults {, }]"
    }
    exit
}

# TRIM
set delay_table {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.20
    sg13g2_buf_2 0.10 sg13g2_buf_4 0.08 sg13g2_buf_8 0.07}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set resized 0
foreach row $rows {
    lassign $row pattern path intent fast taps reason
    foreach tap [get_pins $taps] {
        set name [get_full_name $tap]
        set iterm [$block findITerm [db_name $name]]
        set served [list $name]
        set macro [[$iterm getInst] getName]
        set flat_now [flat_offset $served]
        set model_now [model_offset $served]
        set error_model [expr {$model_now - $flat_now}]
        set target [expr {$intent + $error_model}]
        puts [format "schedule: %s flat %.3f ns, model %.3f ns, intent %.2f: the model aims at %.3f" \
            $name $flat_now $model_now $intent $target]
        if {abs($flat_now - $intent) <= $aim} continue
        lassign [sram_slacks $macro] read_before hold_before
        puts [format "schedule: %s read setup %.3f ns, input hold %.3f ns" $macro $read_before $hold_before]
        set offset $model_now
        for {set step 0} {$step < 4 && abs($offset - $target) > $aim} {incr step} {
            set error [expr {$offset - $target}]
            set moves {}
            foreach inst [delay_chain $iterm] {
                set master [[$inst getMaster] getName]
                if {![dict exists $delay_table $master]} continue
                dict for {candidate delay} $delay_table {
                    set change [expr {$delay - [dict get $delay_table $master]}]
                    if {$change * $error >= 0 || abs($change) > abs($error) + 0.05} continue
                    lappend moves [list $inst $candidate $change]
                }
            }
            # the largest change first
            set moves [lsort -decreasing -real -index 3 [lmap move $moves {
                linsert $move end [expr {abs([lindex $move 2])}]
            }]]
            set kept 0
            foreach move $moves {
                lassign $move inst candidate
                set previous [[$inst getMaster] getName]
                replace_cell [$inst getName] $candidate
                set measured [model_offset $served]
                lassign [sram_slacks $macro] read hold
                set timing_kept [expr {$read >= min(0.05, $read_before) && $hold >= min($hold_keep, $hold_before)}]
                puts [format "schedule: %s %s from %s to %s: %.3f to %.3f ns (model), read setup %.3f, input hold %.3f" \
                    $name [$inst getName] $previous $candidate $offset $measured $read $hold]
                if {$timing_kept && abs($measured - $target) < abs($offset - $target) - 0.005} {
                    set offset $measured
                    set kept 1
                    incr resized
                    break
                }
                replace_cell [$inst getName] $previous
            }
            if {!$kept} break
        }
        puts [format "schedule: %s ends at %.3f ns (model), %.3f ns flat expected" \
            $name $offset [expr {$offset - $error_model}]]
    }
}
puts "schedule: $resized delay cells resized"
if {!$resized} {
    file copy -force $out/$source_db $out/schedule$schedule_round.odb
    exit
}

# The trials are undone, and the choices made again once the incremental route has begun
set choices [dict create]
foreach inst [$block getInsts] {
    set original [lindex [dict get $placed [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $original} {
        dict set choices [$inst getName] [[$inst getMaster] getName]
        replace_cell [$inst getName] $original
    }
}
remove_fillers
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_layer 0.1
set_routing_layers -signal $min_layer-$max_layer -clock Metal3-$max_layer
global_route -start_incremental
dict for {name master} $choices {
    puts "schedule: $name becomes $master"
    replace_cell $name $master
}

# LEGALISATION
# Only the resized cells move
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
# As in the patch rounds, only the changed nets get new guides, and every wire is routed again.
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/$tag.congestion.rpt
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
detailed_route -output_drc $out/$tag.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route -output_drc $out/$tag.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/$tag.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $out/schedule$schedule_round.odb
