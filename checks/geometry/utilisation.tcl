if {[catch {read_db $::env(ODB)} message]} {
    puts "UTILISATION CHECK FAILED\n$message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc square_microns {width height} {
    return [expr {$width * double($height) / $::dbu / $::dbu}]
}

# LIMITS
# Utilisation must not exceed 56% at any level, and the outline is fixed at RTL freeze, so
# nothing over the target passes. The target is set by die cost, so a figure more than one
# point under it fails too, since the outline is then larger than the cells need. One point
# covers the outline's rounding to whole rows and sites.
set target 56.0
set below 1.0

# CELLS AND MACROS
# Fill and decap cells are left out, as they only take up the space that is left.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set clusters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
    }
    set area [square_microns [$master getWidth] [$master getHeight]]
    if {[$master getName] eq "beam_cluster"} {
        lappend clusters $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# AVAILABLE AREA
# The clusters stand in one row on the core's south edge with the plain channels between them,
# so the top's band is the core above the row's north edge, across the full core width. The
# halo strip above the row belongs to the band, as in the outline's derivation.
set bottom [$core yMin]
foreach inst $clusters {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
        lappend failures "[$inst getName] is not on the core's south edge, so the band cannot be measured"
    }
    set bottom [expr {max($bottom, [$box yMax])}]
}
set width [$core dx]
set height [expr {[$core yMax] - $bottom}]
set available [square_microns $width $height]
set region [expr {[llength $clusters] ? "band" : "core"}]
if {$available <= 0} {
    lappend failures "the $region has no area"
    set available 1.0
}

# RESULT
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $available}]
puts [format "%s: %d cells of %.0f um2 and macros of %.0f um2 over the %s, %.2f x %.2f um (%.0f um2)" \
    [$block getName] $cell_count $cell_area $macro_area $region \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $available]
puts [format "utilisation %.1f%% against %.1f%% (passes from %.1f%% to %.1f%%)" \
    $utilisation $target [expr {$target - $below}] $target]
if {$utilisation > $target} {
    lappend failures [format "utilisation %.1f%% is over the target of %.1f%%" $utilisation $target]
} elseif {$utilisation < $target - $below} {
    lappend failures [format "utilisation %.1f%% is more than %.1f point under the target of %.1f%%" \
        $utilisation $below $target]
}

if {[llength $failures]} {
    puts "UTILISATION CHECK FAILED"
    puts [join $failures "\n"]
    exit 1
}
puts "UTILISATION CHECK PASSED"
