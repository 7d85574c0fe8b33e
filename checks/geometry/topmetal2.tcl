if {[catch {read_db $::env(ODB)} message]} {
    puts "TOPMETAL2 CHECK FAILED\n$message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set failures {}

# KIT RULE TM2.bR
# Lines wider than 5 um keep 5 um from any line beside them over a run of more than 50 um.
set wide [expr {round(5.0 * $dbu)}]
set spacing [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]

# SHAPES
# Each shape is {net source xMin yMin xMax yMax}
set shapes {}
proc add_shape {net source x1 y1 x2 y2} {
    lappend ::shapes [list $net $source $x1 $y1 $x2 $y2]
}

proc add_via {net source via x1 y1} {
    if {[$via getTopLayer] ne $::layer && [$via getBottomLayer] ne $::layer} {
        return
    }
    set outline [$via getBBox]
    set x [expr {$x1 - [$outline xMin]}]
    set y [expr {$y1 - [$outline yMin]}]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::layer} {
            add_shape $net $source [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# Master coordinates to the die, for obstructions
proc placed_box {inst box} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0    {set corners [list $x1 $y1 $x2 $y2]}
        R90   {set corners [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2]}
        R180  {set corners [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]]}
        R270  {set corners [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]]}
        MX    {set corners [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]]}
        MY    {set corners [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2]}
        MXR90 {set corners [list $y1 $x1 $y2 $x2]}
        MYR90 {set corners [list [expr {$height - $y2}] [expr {$width - $x2}] [expr {$height - $y1}] [expr {$width - $x1}]]}
    }
    set origin [$inst getBBox]
    lassign $corners x1 y1 x2 y2
    return [list [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}] \
        [expr {$x2 + [$origin xMin]}] [expr {$y2 + [$origin yMin]}]]
}

foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                add_via $name via $via [$box xMin] [$box yMin]
            } elseif {[$box getTechLayer] eq $layer} {
                add_shape $name "special wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    add_shape $name pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                add_via $name "routed via" $via [$shape xMin] [$shape yMin]
            } elseif {[$shape getTechLayer] eq $layer} {
                add_shape $name "routed wire" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry shape_layer box
            if {$shape_layer eq $layer} {
                add_shape $name "pin of [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            add_shape [$inst getName] "obstruction of [$inst getName]" {*}[placed_box $inst $box]
        }
    }
}
set shape_count [llength $shapes]

# CONTAINED SHAPES
# Via pads and pins lie inside the straps that carry them. Shapes are binned in 50 um tiles,
# so only shapes that share a tile are compared.
set tile [expr {50 * $dbu}]
for {set index 0} {$index < $shape_count} {incr index} {
    lassign [lindex $shapes $index] net source x1 y1 x2 y2
    for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
        for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
            lappend tiles($column,$row) $index
        }
    }
}
set kept {}
for {set index 0} {$index < $shape_count} {incr index} {
    lassign [lindex $shapes $index] net source x1 y1 x2 y2
    set inside 0
    foreach other $tiles([expr {$x1 / $tile}],[expr {$y1 / $tile}]) {
        lassign [lindex $shapes $other] other_net other_source u1 v1 u2 v2
        if {$other != $index && $other_net eq $net && $u1 <= $x1 && $v1 <= $y1 && $u2 >= $x2 && $v2 >= $y2
            && ($u1 < $x1 || $v1 < $y1 || $u2 > $x2 || $v2 > $y2 || $other < $index)} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend kept [lindex $shapes $index]
    }
}

# LINES
# Shapes of one net whose union is a rectangle are one line: straps cut into pieces, or
# drawn side by side.
set lines $kept
set merged 1
while {$merged} {
    set merged 0
    for {set first 0} {$first < [llength $lines] && !$merged} {incr first} {
        lassign [lindex $lines $first] net source x1 y1 x2 y2
        for {set second [expr {$first + 1}]} {$second < [llength $lines]} {incr second} {
            lassign [lindex $lines $second] other_net other_source u1 v1 u2 v2
            if {$other_net ne $net} continue
            if {($x1 == $u1 && $x2 == $u2 && $v1 <= $y2 && $y1 <= $v2) ||
                ($y1 == $v1 && $y2 == $v2 && $u1 <= $x2 && $x1 <= $u2)} {
                set union [list $net $source [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
                    [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
                set lines [lreplace [lreplace $lines $second $second] $first $first $union]
                set merged 1
                break
            }
        }
    }
}

# PAIRS
proc describe {line} {
    lassign $line net source x1 y1 x2 y2
    return [format "%s %s (%.2f, %.2f) to (%.2f, %.2f)" $net $source \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] \
        [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}]]
}

set closest ""
set nearest ""
set count [llength $lines]
for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $lines $first] net source x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $lines $second] other_net other_source u1 v1 u2 v2
        set across_x [expr {min($x2, $u2) - max($x1, $u1)}]
        set across_y [expr {min($y2, $v2) - max($y1, $v1)}]
        if {$across_x > 0 && $across_y < 0} {
            set gap [expr {-$across_y}]
            set length $across_x
        } elseif {$across_y > 0 && $across_x < 0} {
            set gap [expr {-$across_x}]
            set length $across_y
        } else {
            continue
        }
        if {$length <= $run} continue
        set other_width [expr {min($u2 - $u1, $v2 - $v1)}]
        set pair [list $gap $length $width $other_width $first $second]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest $pair
        }
        if {max($width, $other_width) <= $wide} continue
        if {$closest eq "" || $gap < [lindex $closest 0]} {
            set closest $pair
        }
        if {$gap < $spacing} {
            lappend failures [format "%.2f um over %.1f um between %s and %s" \
                [expr {$gap / double($dbu)}] [expr {$length / double($dbu)}] \
                [describe [lindex $lines $first]] [describe [lindex $lines $second]]]
        }
    }
}

# RESULT
proc report_pair {title pair} {
    lassign $pair gap length width other_width first second
    puts [format "%s: %.2f um apart over %.1f um, widths %.2f and %.2f um" $title \
        [expr {$gap / double($::dbu)}] [expr {$length / double($::dbu)}] \
        [expr {$width / double($::dbu)}] [expr {$other_width / double($::dbu)}]]
    puts "  [describe [lindex $::lines $first]]"
    puts "  [describe [lindex $::lines $second]]"
}

puts "[$block getName]: $shape_count TopMetal2 shapes, $count lines"
if {$closest ne ""} {
    report_pair "closest pair under TM2.bR" $closest
} else {
    puts "no line wider than 5 um runs beside another for over 50 um"
    if {$nearest ne ""} {
        report_pair "closest pair running side by side" $nearest
    }
}

if {[llength $failures]} {
    puts "TOPMETAL2 CHECK FAILED"
    puts [join $failures "\n"]
    exit 1
}
puts "TOPMETAL2 CHECK PASSED"
