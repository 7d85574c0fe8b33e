source flow/kit.tcl
if {[catch {read_db $::env(ODB)} message]} {
    puts "CURRENT DENSITY CHECK FAILED\n$message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(IR_DIR)
set failures {}

# Each kind of failure is counted, and only its first few places are listed
set failure_count {}
proc fail {kind message} {
    dict incr ::failure_count $kind
    if {[dict get $::failure_count $kind] <= 10} {
        lappend ::failures $message
    }
}

# LEF LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in mA per cut on
# a cut layer. The rows' currents are in amperes.
set limits {}
set text ""
if {[catch {open $tech_lef} handle]} {
    fail "limits that cannot be read" $handle
} else {
    set text [read $handle]
    close $handle
}
set layer_name ""
foreach line [split $text "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line match name]} {
        set layer_name $name
    } elseif {[regexp {^END\s+(\S+)} $line match name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\M} $line]} {
        if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;} $line match value] || ![string is double -strict $value]} {
            fail "limits that cannot be read" "the limit of $layer_name in $tech_lef cannot be read: [string trim $line]"
            continue
        }
        dict set limits $layer_name $value
    }
}
if {![dict size $limits]} {
    fail "limits that cannot be read" "$tech_lef has no DCCURRENTDENSITY"
}
puts "limits (mA per um or per cut): $limits"

# SUPPLY SHAPES
# Wires, pins and vias of each supply net are binned in 20 um tiles by layer, wires with their
# width and vias with their cut count.
set tile [expr {20 * $dbu}]
proc add {table key x1 y1 x2 y2 value} {
    upvar #0 $table bins
    for {set column [expr {$x1 / $::tile}]} {$column <= $x2 / $::tile} {incr column} {
        for {set row [expr {$y1 / $::tile}]} {$row <= $y2 / $::tile} {incr row} {
            lappend bins($key,$column,$row) [list $x1 $y1 $x2 $y2 $value]
        }
    }
}

proc add_wire {net layer x1 y1 x2 y2} {
    if {$x2 > $x1 && $y2 > $y1} {
        add wires $net,[$layer getName] $x1 $y1 $x2 $y2 [expr {min($x2 - $x1, $y2 - $y1)}]
    }
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![llength [$net getSWires]]} continue
    set name [$net getName]
    lappend nets $name
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_wire $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts {}
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    dict incr cuts [[$shape getTechLayer] getName]
                }
            }
            dict for {cut count} $cuts {
                add vias $name,$cut [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                add_wire $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
# The solver also runs current through the cells' and macros' own supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $nets} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            add_wire [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
if {![llength $nets]} {
    fail "databases without supply wires" "[$block getName] has no supply net with wires"
}

# The widest wire, or the via with the most cuts, that holds the point
proc lookup {table key x y} {
    upvar #0 $table bins
    set best ""
    set bin $key,[expr {$x / $::tile}],[expr {$y / $::tile}]
    if {![info exists bins($bin)]} {
        return ""
    }
    foreach entry $bins($bin) {
        lassign $entry x1 y1 x2 y2 value
        if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2 && ($best eq "" || $value > $best)} {
            set best $value
        }
    }
    return $best
}

# The cut count of the via under either node. The solver may join a via to the nearest node
# on each layer, off the via itself, so a via that meets the box between the nodes serves
# too, and where several do, the one with the fewest cuts counts.
proc via_cuts {key x0 y0 x1 y1} {
    upvar #0 vias bins
    foreach {x y} [list $x1 $y1 $x0 $y0] {
        set cuts [lookup vias $key $x $y]
        if {$cuts ne ""} {
            return $cuts
        }
    }
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    set fewest ""
    for {set column [expr {$left / $::tile}]} {$column <= $right / $::tile} {incr column} {
        for {set row [expr {$bottom / $::tile}]} {$row <= $top / $::tile} {incr row} {
            if {![info exists bins($key,$column,$row)]} continue
            foreach entry $bins($key,$column,$row) {
                lassign $entry x1 y1 x2 y2 cuts
                if {$x1 <= $right && $left <= $x2 && $y1 <= $top && $bottom <= $y2 && ($fewest eq "" || $cuts < $fewest)} {
                    set fewest $cuts
                }
            }
        }
    }
    return $fewest
}

# A solver that did not converge writes nan or inf
proc finite {value} {
    return [expr {[string is double -strict $value] && ![catch {expr {abs($value) < 1e30}} small] && $small}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ROWS
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
foreach net $nets {
    set file $folder/$net.current.csv
    if {![file readable $file]} {
        fail "missing files" "$file does not exist; run signoff's ir check on this database first"
        continue
    }
    set handle [open $file]
    if {[gets $handle] ne $header} {
        fail "files with another header" "$file does not start with the header \"$header\""
        close $handle
        continue
    }
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line ","]
        lassign $fields lower x0 y0 upper x1 y1 current
        if {[llength $fields] != 7 || [$tech findLayer $lower] eq "NULL" || [$tech findLayer $upper] eq "NULL"
            || ![finite $x0] || ![finite $y0] || ![finite $x1] || ![finite $y1] || ![finite $current]} {
            fail "rows that cannot be read" "$file line $number cannot be read: $line"
            continue
        }
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set place [format "%s (%.3f, %.3f)" $net [microns $x1] [microns $y1]]

        # A row on one layer is a wire segment, and a row across two is a via
        if {[[$tech findLayer $lower] getRoutingLevel] > [[$tech findLayer $upper] getRoutingLevel]} {
            lassign [list $upper $x1 $y1 $lower $x0 $y0] lower x0 y0 upper x1 y1
        }
        set layer $lower
        if {$lower ne $upper} {
            set cut [[$tech findLayer $lower] getUpperLayer]
            if {$cut eq "NULL" || [$cut getUpperLayer] ne [$tech findLayer $upper]} {
                fail "rows that cannot be read" "$file line $number joins $lower and $upper, which are not neighbours"
                continue
            }
            set layer [$cut getName]
        }
        if {![dict exists $limits $layer]} {
            fail "rows on a layer without a limit" "$file line $number is on $layer, which has no DCCURRENTDENSITY in the LEF"
            continue
        }
        if {$lower eq $upper} {
            set first [lookup wires $net,$layer $x0 $y0]
            set second [lookup wires $net,$layer $x1 $y1]
            if {$first eq "" || $second eq ""} {
                fail "rows on no wire or via" "$file line $number: no $layer wire of $place"
                continue
            }
            set size [microns [expr {min($first, $second)}]]
            set measure [format "%.2f um" $size]
        } else {
            set size [via_cuts $net,$layer $x0 $y0 $x1 $y1]
            if {$size eq ""} {
                fail "rows on no wire or via" "$file line $number: no $layer via of $place"
                continue
            }
            set measure "$size cuts"
        }

        set allowed [expr {[dict get $limits $layer] * $size}]
        set used [expr {abs($current) * 1e3}]
        set ratio [expr {$used / $allowed}]
        set text [format "%.3f mA against %.3f mA (%s) at %s" $used $allowed $measure $place]
        if {![info exists layer_worst($layer)] || $ratio > [lindex $layer_worst($layer) 0]} {
            set layer_worst($layer) [list $ratio $text]
        }
        dict incr layer_rows $layer
        if {$ratio > 1.0} {
            fail "rows over their limit" "$file line $number: $layer $text"
        }
    }
    close $handle
}

# RESULT
foreach layer [lsort [array names layer_worst]] {
    lassign $layer_worst($layer) ratio text
    puts [format "%-10s %7d rows, worst %3.0f%% of its limit: %s" $layer [dict get $layer_rows $layer] \
        [expr {100 * $ratio}] $text]
}

if {[llength $failures]} {
    puts "CURRENT DENSITY CHECK FAILED"
    dict for {kind count} $failure_count {
        puts "$kind: $count"
    }
    puts [join $failures "\n"]
    exit 1
}
puts "CURRENT DENSITY CHECK PASSED"
