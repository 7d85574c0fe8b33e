set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# UTILISATION
# The floorplan sizes the core for the target after the growth that scan, the clock tree and
# repair bring, so a placed design lies between the target less that growth and the target.
# The growth figures are read from the floorplan script itself.
set handle [open flow/floorplan.tcl]
set floorplan_text [read $handle]
close $handle
if {![regexp {set growth \[dict create ([^\]]+)\]} $floorplan_text -> growth_figures] ||
    ![dict exists $growth_figures $level]} {
    puts "FLOORPLAN CHECK FAILED\nno growth figure for $level in flow/floorplan.tcl"
    exit 1
}
set growth [dict get $growth_figures $level]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master getName] in $hard_blocks} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set available [expr {[$core dx] * double([$core dy])}]
if {[llength $hard_blocks]} {
    # The top's own logic is measured over the band above the clusters and channels
    set cluster_height [[[$block findInst [lindex $clusters 0]] getMaster] getHeight]
    set available [expr {$available - [$core dx] * double($cluster_height)}]
}
set utilisation [expr {($cell_area + $macro_area) / $available}]
set lowest [expr {$utilisation_target / $growth}]
puts [format "utilisation %.3f against %.3f to %.2f" $utilisation $lowest $utilisation_target]
if {$utilisation < $lowest - 0.01 || $utilisation > $utilisation_target + 0.01} {
    fail [format "utilisation %.3f is off the range %.3f to %.2f" $utilisation $lowest $utilisation_target]
}

# MACROS AND KEEP-OUTS
# Pins face the side named for each macro; a macro's pin side is where its address pin lies.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    lassign [$pin getAvgXY] found x y
    set distances [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

foreach {name orientation side} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], the plan says $orientation"
    }
    if {$side ne "" && [pin_side $inst] ne $side} {
        fail "$name has its pins [pin_side $inst], the plan says $side"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu)} {
        fail "$name has no halo of $macro_halo um"
    }
    set box [$inst getBBox]
    set keep [expr {round($macro_halo * $dbu)}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $keep && [$area xMax] > [$box xMin] - $keep &&
            [$area yMin] < [$box yMax] + $keep && [$area yMax] > [$box yMin] - $keep} {
            fail "row [$row getName] enters the keep-out of $name"
            break
        }
    }
}

if {[llength $hard_blocks]} {
    set previous ""
    foreach name $clusters {
        set box [[$block findInst $name] getBBox]
        if {[$box yMin] != [$core yMin]} {
            fail "$name is not on the south edge of the core"
        }
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
            if {$gap < 0 || $gap > $channel} {
                fail [format "channel west of %s is %.2f um, the limit is %.1f" $name $gap $channel]
            }
        }
        set previous $box
    }
}

# PIN SIDES
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $pin_plan {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set pin [lindex [$term getBPins] 0]
    if {$pin eq ""} {
        fail "$name is not placed"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict set found west [expr {[$box xMin] == [$die xMin]}]
    dict set found east [expr {[$box xMax] == [$die xMax]}]
    dict set found south [expr {[$box yMin] == [$die yMin]}]
    dict set found north [expr {[$box yMax] == [$die yMax]}]
    if {$wanted eq "" || ![dict get $found $wanted]} {
        fail "$name is not on its planned edge ($wanted)"
    }
    if {$layer ni $pin_layers} {
        fail "$name is on $layer"
    }
}

# SCAN CHAINS
# Each chain is walked from its scan_in port through the scan data pins to a scan_out port.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops have no scan data input"
}
# The next flop on a chain, found through any repair buffers on the scan path
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set following {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend following [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $following
    }
    return ""
}

proc reaches_scan_out {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set following {}
        foreach current $nets {
            foreach term [$current getBTerms] {
                if {[string match scan_out* [$term getName]]} {
                    return 1
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                    lappend following [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $following
    }
    return 0
}

set chains 0
set chained 0
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    set net [$term getNet]
    set length 0
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} break
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {$length > 0 && [reaches_scan_out $net]} {
        incr chains
        incr chained $length
    }
}
set planned 0
foreach {root count} $scan_domains {
    incr planned $count
}
puts "scan chains $chains holding $chained of $scan_flops flops"
if {$chains != $planned} {
    fail "$chains scan chains, the plan has $planned"
}
if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# ROUTING LAYERS
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer = "([^"]+)"} $limits match limit_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits match limit_supply
if {$max_layer ne $limit_layer} {
    fail "signals are routed up to $max_layer, the limit is $limit_layer"
}
if {$supply_layer ne $limit_supply} {
    fail "the supply layer is $supply_layer, the limit is $limit_supply"
}
set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $supply_layer] getRoutingLevel]
foreach name {VDD VSS} {
    set top ""
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set level_number [[$box getTechLayer] getRoutingLevel]
            if {$level_number > $ceiling} {
                fail "$name has a wire on [[$box getTechLayer] getName], above $supply_layer"
            }
            if {$top eq "" || $level_number > $top} {
                set top $level_number
            }
        }
    }
    if {$top ne $ceiling} {
        fail "$name does not reach $supply_layer"
    }
    foreach term [[$block findNet $name] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "$name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED"
    puts [join $failures "\n"]
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
