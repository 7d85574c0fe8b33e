source $::env(FLOW_DIR)/corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# SCHEDULE
# Columns: clock pins served, path, intended offset at slow and fast (ns, positive is
# late), the pins whose clock net gets the delay, reason
set schedule {}
set handle [open constraints/$level.skew]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "schedule line has [llength $fields] fields, not 6: $line"
    }
    if {[lindex $fields 0] eq "pins"} continue
    lappend schedule $fields
}
close $handle

proc pins_of {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "schedule pattern $pattern matches no pin"
    }
    return $pins
}

# The database keeps the netlist's escaped brackets that the timer drops
proc db_name {pin} {
    return [string map {[ \\[ ] \\]} [get_full_name $pin]]
}

# Mean latency of a set of clock pins at each corner, in ns
proc mean_latency {pins} {
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set sums {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            dict for {corner time} $corners {
                dict lappend sums $corner [expr {$time * 1e9}]
            }
        }
    }
    return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Edits at a macro's pins can leave its other pins unsearched, so arrivals are found
# afresh before each measurement, and each pin's clock is taken before any edit
proc clock_of {pins} {
    global pin_clocks
    set name [get_full_name [lindex $pins 0]]
    if {![dict exists $pin_clocks $name]} {
        sta::arrivals_invalid
        sta::worst_slack_cmd max
        set vertex [lindex [[lindex $pins 0] vertices] 0]
        dict set pin_clocks $name [lindex [dict keys [::clock_arrival::at_vertex $vertex rise]] 0]
    }
    set clock [dict get $pin_clocks $name]
    if {$clock eq ""} {
        error "$name has no clock arrival"
    }
    return $clock
}

# REFERENCE
# Offsets count from the mean latency of the registers of the same clock that the
# schedule leaves alone
proc reference_latency {scheduled clock} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[dict exists $scheduled [get_full_name $pin]]} continue
        dict for {corner time} $corners {
            dict lappend sums $corner [expr {$time * 1e9}]
        }
    }
    return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set scheduled {}
set pin_clocks {}
foreach row $schedule {
    foreach pin [pins_of [lindex $row 0]] {
        dict set scheduled [get_full_name $pin] 1
    }
    clock_of [pins_of [lindex $row 0]]
}

proc offsets {row} {
    global scheduled
    set pins [pins_of [lindex $row 0]]
    set reference [reference_latency $scheduled [clock_of $pins]]
    set served [mean_latency $pins]
    return [dict map {corner time} $served {expr {$time - [dict get $reference $corner]}}]
}

# EARLY TAPS
# A pin that must run early leaves its leaf net for a tree net nearer the root, or the
# clock port itself, through a chain of 16-drive buffers every 400 um that starts at the net's driver. The chosen net is the latest one whose
# latency, plus 0.3 ns a millimetre of chain, still lands ahead of the intent; the trim
# below makes up the rest. Buffers left without a load are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc slow_latency {iterm clock} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival $clock]} {
        return ""
    }
    return [expr {[dict get $arrival $clock slow] * 1e9}]
}

proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Tree nets of the clock that could feed the pin ahead of the target, latest first
proc early_candidates {clock target tap_x tap_y} {
    global block dbu
    set source_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    sta::arrivals_invalid
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_iterm $net]
        if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set latency [slow_latency $driver $clock]
            if {$latency eq ""} continue
            lassign [[$driver getInst] getLocation] x y
        } elseif {$driver eq "" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $source_port} {
            set latency 0.0
            set box [[lindex [$net getBTerms] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            continue
        }
        set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
        if {$latency + 0.15 + 0.3e-3 * $distance < $target - 0.05} {
            lappend found [list $latency $net $x $y $distance]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

# Each attempt builds the chain from one candidate and keeps it if the pin lands within
# 80 ps of its aim, or ahead of it. Otherwise the chain is taken out again and the next
# candidate at least 0.2 ns further upstream is tried.
# The aim lies a reserve ahead of the intent, which the delay cells below then make up.
# Routed, the pins moved from their placement estimates by up to 0.17 ns (run top-12:
# u_dyn_table1 from -0.849 to -0.678 ns), and the ECO trims each offset by resizing those
# cells, which it can do in both directions only where there are such cells.
# Where no candidate reaches the aim, the earliest chain is kept if it still lands ahead of
# the intent. Run bc-15's tree put the cluster's registers at 2.137 ns, and the chain from
# the port, 2,169 um from the history SRAM, reached only -0.820 ns.
set reserve 0.25
set tapped 0

proc build_chain {iterm source from_x from_y tap_x tap_y distance} {
    global block tapped
    set stages [expr {max(1, int(ceil($distance / 400.0)))}]
    set chain {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        incr tapped
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] skew_tap_$tapped]
        $buffer setLocation [expr {round($from_x + ($tap_x - $from_x) * $stage / double($stages))}] \
            [expr {round($from_y + ($tap_y - $from_y) * $stage / double($stages))}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block skew_tap_net_$tapped]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        lappend chain $buffer $net
        set source $net
    }
    $iterm connect $source
    estimate_parasitics -placement
    return [list $stages $chain]
}

proc remove_chain {iterm chain} {
    $iterm disconnect
    foreach {buffer net} $chain {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
}

foreach row $schedule {
    lassign $row pattern path intent fast taps reason
    if {$intent >= 0} continue
    set clock [clock_of [pins_of $pattern]]
    set reference [dict get [reference_latency $scheduled $clock] slow]
    set slow [expr {$intent - $reserve}]
    set target [expr {$reference + $slow}]
    foreach tap [pins_of $taps] {
        set iterm [$block findITerm [db_name $tap]]
        set box [$iterm getBBox]
        set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set candidates [early_candidates $clock $target $tap_x $tap_y]
        set old [$iterm getNet]
        $iterm disconnect
        remove_unloaded $old
        set placed 0
        set ceiling 1e9
        set earliest {}
        foreach candidate $candidates {
            lassign $candidate latency best from_x from_y distance
            if {$latency > $ceiling} continue
            lassign [build_chain $iterm $best $from_x $from_y $tap_x $tap_y $distance] stages chain
            set achieved [dict get [offsets $row] slow]
            puts [format "%s tapped from %s at %.3f ns, %.0f um away, %d buffers: %.3f ns" \
                [get_full_name $tap] [$best getName] $latency $distance $stages $achieved]
            if {$achieved <= $slow + 0.08} {
                set placed 1
                break
            }
            if {![llength $earliest] || $achieved < [lindex $earliest 0]} {
                set earliest [list $achieved $candidate]
            }
            remove_chain $iterm $chain
            set ceiling [expr {$latency - 0.2}]
        }
        if {!$placed && [llength $earliest] && [lindex $earliest 0] <= $intent} {
            lassign [lindex $earliest 1] latency best from_x from_y distance
            build_chain $iterm $best $from_x $from_y $tap_x $tap_y $distance
            puts [format "%s kept the chain from %s at %.3f ns, ahead of its intent but not of its aim" \
                [get_full_name $tap] [$best getName] [dict get [offsets $row] slow]]
            set placed 1
        }
        if {!$placed} {
            error "no tree net switches early enough for $pattern"
        }
    }
}

# DELAY INSERTION
# Each round adds the largest delay cell that still fits the slow corner's shortfall, in
# front of every tap pin of the row, and measures again. The slow corner decides, since
# the fast intent follows from the same cells.
set delay_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
set inserted 0
foreach row $schedule {
    lassign $row pattern path slow fast taps reason
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set shortfall [expr {$slow - [dict get [offsets $row] slow]}]
        if {$shortfall < 0.04} break
        set cell ""
        foreach {candidate delay} $delay_cells {
            if {$delay <= $shortfall + 0.04} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} break
        # A macro's pin can lie hundreds of microns from its origin, so the cell goes
        # beside the pin itself
        set added {}
        foreach tap [pins_of $taps] {
            set net [get_nets -of_objects $tap]
            set iterm [[ord::get_db_block] findITerm [db_name $tap]]
            lassign [[$iterm getInst] getLocation] x y
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr inserted
            insert_buffer -buffer_cell $cell -net $net -load_pins [list $tap] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name skew_delay_$inserted -net_name skew_net_$inserted
            lappend added skew_delay_$inserted
        }

        # A cell that overshoots by more than the shortfall it was meant to cover comes out
        estimate_parasitics -placement
        if {abs($slow - [dict get [offsets $row] slow]) > $shortfall} {
            remove_buffers {*}[get_cells $added]
            break
        }
    }
    if {$slow < 0 && [dict get [offsets $row] slow] > $slow + 0.1} {
        error "$pattern needs an earlier tap: at [dict get [offsets $row] slow] ns against $slow"
    }
}
puts "$inserted delay cells inserted"

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

# ACHIEVED OFFSETS
estimate_parasitics -placement
set handle [open $out/skew.rpt w]
puts $handle [format "%-44s %-36s %8s %8s %8s %8s" pins path slow achieved fast achieved]
foreach row $schedule {
    lassign $row pattern path slow fast
    set achieved [offsets $row]
    puts $handle [format "%-44s %-36s %8.3f %8.3f %8.3f %8.3f" $pattern $path \
        $slow [dict get $achieved slow] $fast [dict get $achieved fast]]
}
close $handle
puts [exec cat $out/skew.rpt]

# REPORT
set stage skew
source $::env(FLOW_DIR)/report.tcl

write_db $out/skew.odb
