source $::env(FLOW_DIR)/load.tcl
read_db $out/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LATENCY PROBE
# Runs in a session of its own with both corners, on any level's database. It prints the
# mean, least and greatest register latency of each clock (SRAMs and hardened blocks left
# out, as sign-off does) and the latency at every clock pin of a hardened block. The SDC
# is read without driving cells, as it is for the timing views.
set probe {
    if {[catch {
        source $::env(FLOW_DIR)/corners.tcl
        read_db $::env(PROBE_DATABASE)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
        if {$::env(PROBE_SPEF) eq ""} {
            source $::env(FLOW_DIR)/rc.tcl
            estimate_parasitics -placement
        }
        foreach corner {slow fast} spef $::env(PROBE_SPEF) {
            if {$spef eq ""} continue
            sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
            read_spef -corner $corner $spef
            sta::set_path_divider /
        }
        # The FREE figures leave out the registers that the level's skew schedule moves on
        # purpose, as the skew check counts
        set patterns {}
        set schedule constraints/$::env(LEVEL).skew
        if {[file exists $schedule]} {
            set handle [open $schedule]
            foreach line [split [read $handle] \n] {
                if {[regexp {^\s*(#|$)} $line]} continue
                set pattern [lindex [split $line \t] 0]
                if {$pattern ne "pins"} {
                    lappend patterns $pattern
                }
            }
            close $handle
        }
        set times {}
        set free {}
        dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
            dict for {pin corners} $pins {
                set name [get_full_name $pin]
                set scheduled 0
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set scheduled 1
                        break
                    }
                }
                dict for {corner time} $corners {
                    dict lappend times [list $clock $corner] [expr {$time * 1e9}]
                    if {!$scheduled} {
                        dict lappend free [list $clock $corner] [expr {$time * 1e9}]
                    }
                }
            }
        }
        foreach {kind found} [list REGISTERS $times FREE $free] {
            dict for {key values} $found {
                puts [format "%s %s %s %.4f %.4f %.4f %d" $kind {*}$key \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
            }
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $hard_blocks} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                    dict for {corner time} $corners {
                        puts [format "PIN %s %s %s %.4f" [get_full_name $pin] $clock $corner [expr {$time * 1e9}]]
                    }
                }
            }
        }
    } message]} {
        puts stderr $message
        exit 1
    }
}

proc run_probe {level database {spefs {}}} {
    global probe
    set sdc [file dirname $::env(SDC_FUNC)]/$level.func.sdc
    set text [exec env LEVEL=$level OUT=[file dirname $database] SDC_FUNC=$sdc PROBE_DATABASE=$database \
        PROBE_SPEF=[join $spefs] TIMING_VIEW=1 openroad -no_init -no_splash << $probe 2>@ stderr]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(REGISTERS|FREE) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> kind clock corner mean least greatest count]} {
            dict set found [string tolower $kind] $clock $corner [list $mean $least $greatest $count]
        } elseif {[regexp {^PIN (\S+) (\S+) (\S+) (\S+)$} $line -> pin clock corner time]} {
            dict set found pins $pin $corner $time
        }
    }
    if {![dict exists $found registers]} {
        error "latency probe of $database printed no register latencies"
    }
    return $found
}

# CLUSTER LATENCY
# The top's registers are balanced against the cluster's registers, so the cluster's own
# latency is measured on its routed database. The timing view cannot serve, because its
# clock tree path gives only the earliest and latest sink, SRAMs included.
set cluster [lindex $hard_blocks 0]
set cluster_database $::env(BUILD)/$cluster/final.odb
if {![file exists $cluster_database]} {
    error "no routed $cluster database at $cluster_database"
}
set spefs {}
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    lappend spefs $::env(BUILD)/$cluster/abstract/${cluster}_$corner.spef
}
# The top's registers are balanced against the cluster's unscheduled registers. With the
# accumulator banks (+0.50 ns) counted, the mean read 0.09 ns late, and routed, the top's
# registers sat that much after the cluster's (runs bc-9 and top-12, flat clock skew).
set probed [run_probe $cluster $cluster_database $spefs]
set inside [dict get $probed registers clk_core]
set inside_free [dict get $probed free clk_core]
puts "$cluster register latency from $cluster_database (mean, least, greatest):"
dict for {corner figures} $inside {
    puts [format "  %-5s %.3f %.3f %.3f ns over %d registers" $corner {*}$figures]
}
dict for {corner figures} $inside_free {
    puts [format "  %-5s %.3f %.3f %.3f ns over %d unscheduled registers" $corner {*}$figures]
}
set handle [open $::env(BUILD)/$cluster/abstract/${cluster}_$corner_name.lib]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path} $view]} {
    puts "warning: the $cluster timing view was written before its tree, so its clock pin"
    puts "carries the unbuffered clock net and the trunk latency at the cluster pins reads high"
}

# TRUNK GEOMETRY
# The trunk runs west along the band from the core clock mux to the centre of the four
# cluster clock pins, splits there into a west and an east branch, and each branch ends
# in two taps, one at each cluster pin. Buffers stand at most trunk_spacing apart.
set trunk_spacing 300.0

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set cluster_top 0
set sram_bottom 1e9
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $hard_blocks} {
        set cluster_top [expr {max($cluster_top, [[$inst getBBox] yMax] / double($dbu))}]
    } elseif {$name in $sram_macros} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set tap_y [expr {$cluster_top + $macro_halo}]
set trunk_y [expr {($tap_y + $sram_bottom - $macro_halo) / 2}]

# TRUNK BUFFERS
proc add_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set half [expr {[[$inst getMaster] getWidth] / 2}]
    $inst setLocation [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Buffers along a path that runs east or west first and then north or south, the last at
# its end; returns the last buffer's output net
proc leg {input from to name} {
    global trunk_spacing
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0)}]
    set length [distance $from $to]
    set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    for {set k 1} {$k <= $count} {incr k} {
        set distance [expr {$length * $k / $count}]
        if {$distance <= $run} {
            set x [expr {$x0 + ($x1 < $x0 ? -$distance : $distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 < $y0 ? $run - $distance : $distance - $run)}]
        }
        set input [add_buffer ${name}_$k sg13g2_buf_16 $x $y $input]
    }
    return $input
}

# CLOCK INPUTS
# Long wires into the three clock muxes (clk_scan runs 1.2 mm to the core mux) get
# buffers too, so the shift clock enters the trunk with a clean edge.
foreach name [dict keys $scan_domains] {
    set mux [$block findInst $name]
    foreach pin {A0 A1} {
        set iterm [$mux findITerm $pin]
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        } else {
            set from [location [driver_of $net]]
        }
        set to [location $iterm]
        if {[distance $from $to] < $trunk_spacing} continue
        $iterm disconnect
        $iterm connect [leg $net $from $to clock_input_[string map {/ _} $name]_$pin]
    }
}

# CLOCK ROOTS
# A mux2_1 is too weak to drive a tree, so each clock mux gets a buf_16 beside it
set roots {}
foreach name [dict keys $scan_domains] {
    set output [[$block findInst $name] findITerm X]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            lappend loads $iterm
        }
    }
    set root [add_buffer clock_root_[string map {/ _} $name] sg13g2_buf_16 {*}[location $output] [$output getNet]]
    foreach iterm $loads {
        $iterm connect $root
    }
    dict set roots $name $root
}

# TRUNK
set core_mux [$block findInst u_clkmux_core/u_mux]
set trunk [dict get $roots [$core_mux getName]]
set cluster_pins {}
set top_sinks {}
set gate_pins {}
foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $hard_blocks} {
        lappend cluster_pins $iterm
    } elseif {[string match *lgcp* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
set pin_xs {}
foreach iterm $cluster_pins {
    lappend pin_xs [lindex [location $iterm] 0]
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
set centre [list $centre_x $trunk_y]
set trunk [leg $trunk [location [$core_mux findITerm X]] $centre clock_trunk]

# BRANCHES AND CLUSTER TAPS
foreach side {west east} {
    set side_pins {}
    set side_xs {}
    foreach iterm $cluster_pins {
        set x [lindex [location $iterm] 0]
        if {($side eq "west") == ($x < $centre_x)} {
            lappend side_pins $iterm
            lappend side_xs $x
        }
    }
    set node [list [expr {[tcl::mathop::+ {*}$side_xs] / [llength $side_xs]}] $trunk_y]
    set branch [leg $trunk $centre $node clock_branch_$side]
    foreach iterm $side_pins {
        set name clock_tap_[[$iterm getInst] getName]
        set tap [leg $branch $node [list [lindex [location $iterm] 0] $tap_y] $name]
        $iterm connect $tap
    }
}

# TOP TAPS
# The top's registers and SRAMs share a tap at the centre. Each clock gate has a tap of
# its own, so its registers can be balanced apart from the free-running ones.
set top_tap [leg $trunk $centre $centre clock_tap_top]
foreach iterm $top_sinks {
    $iterm connect $top_tap
}
set top_taps [list $top_tap]
set leaf_nets [list [$top_tap getName]]
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    set tap [leg $trunk $centre [location $iterm] clock_tap_[string map {/ _} [$inst getName]]]
    $iterm connect $tap
    lappend top_taps $tap
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}
dict for {name root} $roots {
    if {$name ne [$core_mux getName]} {
        lappend leaf_nets [$root getName]
    }
}

# LEGALISE TRUNK
# Trunk buffers are held where they are legalised, so later placement keeps the branches
# matched
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|input|trunk|branch|tap)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# LEAF TREES
# The top's own tree spans the whole band. With buf_16 at its upper levels and leaf
# clusters of 100 um its registers spread over 0.32 ns at slow, against 0.49 ns with the
# cluster's settings. With roots given by net, the builder's latency balancing finds no
# clock and warns once for every sink; the balance below is done by measurement instead.
suppress_message CTS 179
clock_tree_synthesis -clk_nets $leaf_nets -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 -macro_clustering_size 8 -repair_clock_nets
unsuppress_message CTS 179

# LONG WIRES
# The tree builder can leave a tree root or an SRAM a millimetre or more from its driver
# (0.74 ns of slew at slow into the clk_host root, 0.50 ns at the knot tables against
# their limit of 0.595 ns). Such a load gets a leg of buffers of its own.
set loads {}
foreach iterm $top_sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend loads $iterm
    }
}
foreach name [lsort -unique [concat $leaf_nets [lmap net $top_taps {$net getName}]]] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    set net [$iterm getNet]
    set from [location [driver_of $net]]
    set to [location $iterm]
    if {[distance $from $to] < $trunk_spacing} continue
    $iterm disconnect
    $iterm connect [leg $net $from $to clock_feed_[string map {/ _} [[$iterm getInst] getName]]]
}

# LONG LEAVES
# The builder's sink clusters can reach far past their 100 um. With the top placed on virtual
# repair, the leaf buffer clkbuf_leaf_23 at x 1,319 um drove u_dyn_interp/t0_wen and t0_ren,
# 650 um to the west beside their knot table, with six registers to the east: 183 ps of clock
# slew at typ against the limit of 150 (trial top-16-virtual, sign-off). A register more than
# 200 um from its leaf buffer is fed through a buf_8 half way along.
set far_sinks 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set from [location $driver]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set to [location $iterm]
        if {[distance $from $to] <= 200.0} continue
        set x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
        set y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
        $iterm disconnect
        incr far_sinks
        $iterm connect [add_buffer clock_far_$far_sinks sg13g2_buf_8 $x $y $net]
    }
}
puts "$far_sinks registers fed apart from their leaf"
set_propagated_clock [all_clocks]
detailed_placement

# BALANCE
# Cluster registers sit at the trunk latency of their pin plus the mean of the cluster's own
# unscheduled registers.
# Delay cells go in ahead of each top tap until its registers' mean meets that figure.
proc tap_of {iterm tap_drivers} {
    while {[set driver [driver_of [$iterm getNet]]] ne ""} {
        set inst [$driver getInst]
        if {[$inst getName] in $tap_drivers} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} break
    }
    return ""
}

set tap_drivers {}
foreach net $top_taps {
    lappend tap_drivers [[[driver_of $net] getInst] getName]
}

# Delays are calculated afresh, since the incremental tolerance left by the tree builder
# drifts by 0.05 ns along a chain of delay cells
proc measure_balance {} {
    global cluster_pins inside_free tap_drivers block
    sta::delays_invalid
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set pin_times {}
    foreach iterm $cluster_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
        dict set pin_times [[$iterm getInst] getName] [expr {[lindex [dict values $arrival] 0] * 1e9}]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pin_times]] / [dict size $pin_times]}]
    set target [expr {$pin_mean + [lindex [dict get $inside_free slow] 0]}]
    set groups {}
    dict for {pin corners} $registers {
        set time [expr {[lindex [dict values $corners] 0] * 1e9}]
        set tap [tap_of [sta::sta_to_db_pin $pin] $tap_drivers]
        if {$tap eq ""} {
            error "[get_full_name $pin] hangs on no top tap"
        }
        dict lappend groups $tap $time
        dict lappend groups all $time
    }
    return [list $pin_times $target $groups]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Slow-corner delays of each cell into a buf_16 input. Each round is legalised before it
# is measured, because cells stacked on one site read 0.1 ns short.
set delay_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.10}
set inserted 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    lassign [measure_balance] pin_times target groups
    set added 0
    foreach driver $tap_drivers {
        set shortfall [expr {$target - [mean [dict get $groups $driver]]}]
        set cell ""
        foreach {candidate delay} $delay_cells {
            if {$delay <= $shortfall + 0.03} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} continue
        incr inserted
        incr added
        set input [[$block findInst $driver] findITerm A]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $driver/A] -location [location $input] \
            -buffer_name clock_delay_$inserted -net_name clock_delay_$inserted
    }
    if {!$added} break
    detailed_placement
}
puts "$inserted delay cells ahead of the top taps"

# SHIFT BALANCE
# In shift every domain takes clk_scan through its clock mux, and the ADC and host trees are
# far shorter than the core's trunk and clusters. At run top-9 the ADC FIFO's registers
# clocked 1.7 ns ahead of the core's mean in shift, which failed shift hold by 2.1 ns and
# the clk_scan port skew. Delay cells go in ahead of the clk_scan input of the ADC and host
# muxes until each domain's registers meet the core registers' mean in shift. The
# functional clocks never pass through them. The shift clock is probed on the port while the
# muxes stay in functional mode, so each domain's shift mean is its functional mean moved by
# the difference of the two clocks' arrivals at its mux.
create_clock -name shift_probe -period 40.0 [get_ports clk_scan]
set_propagated_clock [get_clocks shift_probe]

proc arrival_at {pin_name clock} {
    set times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] $clock]
    return [expr {[lindex [dict values $times] 0] * 1e9}]
}

proc shift_means {} {
    global target
    sta::delays_invalid
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set means [dict create u_clkmux_core/u_mux [expr {$target - [arrival_at u_clkmux_core/u_mux/A0 clk_core] \
        + [arrival_at u_clkmux_core/u_mux/A1 shift_probe]}]]
    foreach {clock mux} {clk_adc u_clkmux_adc/u_mux clk_host u_clkmux_host/u_mux} {
        set times [lmap corners [dict values [dict get $registers $clock]] {expr {[lindex [dict values $corners] 0] * 1e9}}]
        dict set means $mux [expr {[mean $times] - [arrival_at $mux/A0 $clock] + [arrival_at $mux/A1 shift_probe]}]
    }
    return $means
}

set shift_inserted 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set means [shift_means]
    set added 0
    foreach mux {u_clkmux_adc/u_mux u_clkmux_host/u_mux} {
        set shortfall [expr {[dict get $means u_clkmux_core/u_mux] - [dict get $means $mux]}]
        set cell ""
        foreach {candidate delay} $delay_cells {
            if {$delay <= $shortfall + 0.03} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} continue
        incr shift_inserted
        incr added
        insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/A1] \
            -location [location [[$block findInst $mux] findITerm A1]] \
            -buffer_name shift_delay_$shift_inserted -net_name shift_delay_$shift_inserted
    }
    if {!$added} break
    detailed_placement
}
dict for {mux time} [shift_means] {
    puts [format "shift: %s registers at %.3f ns mean, slow" $mux $time]
}
puts "$shift_inserted delay cells ahead of the shift clock inputs"
delete_clock [get_clocks shift_probe]

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

# TREE CHECKS
# Every net of the clock trees, from the clock ports down to the registers, keeps the
# kit's fanout limit of 8, and its slew at slow is reported.
estimate_parasitics -placement
set visited {}
set pending {}
foreach name {clk_core clk_adc clk_host clk_scan} {
    lappend pending [[$block findBTerm $name] getNet]
}
set worst_slew 0.0
set worst_pin ""
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    foreach term [$net getBTerms] {
        incr loads [expr {[$term getIoType] eq "OUTPUT"}]
    }
    if {$loads > 8} {
        error "clock net [$net getName] has $loads loads"
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [sta::pin_property [get_pins $name] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|mux2|s?lgcp)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts [format "%d clock nets, each with 8 loads or fewer; worst slew %.3f ns at %s" \
    [dict size $visited] $worst_slew $worst_pin]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again with the tree
# in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# REPORT
set stage cts
report_clock_skew -digits 3 > $out/cts.skew.rpt
report_clock_latency -digits 3 > $out/cts.latency.rpt
lassign [measure_balance] pin_times target groups
foreach driver $tap_drivers {
    puts [format "%s: %d registers at %.3f ns mean, slow" $driver [llength [dict get $groups $driver]] [mean [dict get $groups $driver]]]
}
set top_mean [mean [dict get $groups all]]
if {abs($top_mean - $target) > 0.1} {
    error [format "top registers at %.3f ns against the cluster registers' %.3f at slow" $top_mean $target]
}
source $::env(FLOW_DIR)/report.tcl

write_db $out/cts.odb

# BOTH CORNERS
# The balance is set at slow, and both corners are read back from the written database
set top [run_probe $::env(LEVEL) $out/cts.odb]
set handle [open $out/cts.latency.rpt a]
puts $handle "\nTrunk latency at the cluster clock pins (ns)"
puts $handle [format "  %-22s %7s %7s" pin slow fast]
dict for {pin corners} [dict get $top pins] {
    puts $handle [format "  %-22s %7.3f %7.3f" $pin [dict get $corners slow] [dict get $corners fast]]
}
puts $handle "\nMean clk_core latency of the cluster's unscheduled registers and of the top's (ns)"
puts $handle [format "  %-6s %7s %7s %8s %7s %10s" corner pins inside cluster top difference]
foreach corner {slow fast} {
    set pin_mean [mean [lmap corners [dict values [dict get $top pins]] {dict get $corners $corner}]]
    set inside_mean [lindex [dict get $inside_free $corner] 0]
    set top_mean [lindex [dict get $top registers clk_core $corner] 0]
    puts $handle [format "  %-6s %7.3f %7.3f %8.3f %7.3f %+10.3f" $corner $pin_mean $inside_mean \
        [expr {$pin_mean + $inside_mean}] $top_mean [expr {$top_mean - $pin_mean - $inside_mean}]]
}
puts $handle "\nTop register latency (ns)"
dict for {clock corners} [dict get $top registers] {
    dict for {corner figures} $corners {
        lassign $figures mean least greatest count
        puts $handle [format "  %-9s %-5s mean %.3f, %.3f to %.3f, skew %.3f over %d registers" \
            $clock $corner $mean $least $greatest [expr {$greatest - $least}] $count]
    }
}
lassign [dict get $inside slow] inside_mean inside_least inside_greatest
puts $handle [format "\nclk_core to the cluster registers at slow, their scheduled offsets included: %.3f to %.3f ns" \
    [expr {[tcl::mathfunc::min {*}[dict values $pin_times]] + $inside_least}] \
    [expr {[tcl::mathfunc::max {*}[dict values $pin_times]] + $inside_greatest}]]
puts $handle [format "Worst clock tree slew at slow: %.3f ns at %s" $worst_slew $worst_pin]
close $handle
puts [exec cat $out/cts.latency.rpt]
