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

# REFERENCE
# Offsets count from the mean latency of the registers of the same clock that the
# schedule leaves alone
proc clock_of {pins} {
    set vertex [lindex [[lindex $pins 0] vertices] 0]
    return [lindex [dict keys [::clock_arrival::at_vertex $vertex rise]] 0]
}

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
foreach row $schedule {
    foreach pin [pins_of [lindex $row 0]] {
        dict set scheduled [get_full_name $pin] 1
    }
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

proc slow_latency {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrival]} {
        return ""
    }
    return [expr {[dict get [lindex [dict values $arrival] 0] slow] * 1e9}]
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

set tapped 0
foreach row $schedule {
    lassign $row pattern path slow fast taps reason
    if {$slow >= 0} continue
    set reference [dict get [reference_latency $scheduled [clock_of [pins_of $pattern]]] slow]
    set target [expr {$reference + $slow}]
    foreach tap [pins_of $taps] {
        set iterm [$block findITerm [db_name $tap]]
        set box [$iterm getBBox]
        set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_latency -1
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [driver_iterm $net]
            if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
                set latency [slow_latency $driver]
                if {$latency eq ""} continue
                lassign [[$driver getInst] getLocation] x y
            } elseif {$driver eq "" && [llength [$net getBTerms]]} {
                set latency 0.0
                set box [[lindex [$net getBTerms] 0] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
            set arrival [expr {$latency + 0.15 + 0.3e-3 * $distance}]
            if {$arrival < $target - 0.05 && $latency > $best_latency} {
                set best $net
                set best_latency $latency
                lassign [list $x $y $distance] from_x from_y best_distance
            }
        }
        if {$best eq ""} {
            error "no tree net switches early enough for $pattern"
        }
        set old [$iterm getNet]
        $iterm disconnect
        remove_unloaded $old
        set stages [expr {max(1, int(ceil($best_distance / 400.0)))}]
        set source $best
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
            set source $net
        }
        $iterm connect $source
        estimate_parasitics -placement
        puts "[get_full_name $tap] tapped from [$best getName] at $best_latency ns, $best_distance um away, $stages buffers"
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
        foreach tap [pins_of $taps] {
            set net [get_nets -of_objects $tap]
            set iterm [[ord::get_db_block] findITerm [db_name $tap]]
            lassign [[$iterm getInst] getLocation] x y
            incr inserted
            insert_buffer -buffer_cell $cell -net $net -load_pins [list $tap] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name skew_delay_$inserted -net_name skew_net_$inserted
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
