set block [ord::get_db_block]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set cluster_top [microns [[[$block findInst [lindex $clusters 0]] getBBox] yMax]]

# ROWS ABOVE THE CLUSTERS
# The first row above the cluster halos can start 1.34 um from them, and pdngen keeps the
# band's TopMetal1 straps a spacing clear of a halo, so that row's lower rail gets no via
# stack and fails channel repair (PDN-0179). Rows within a via stack's reach are removed.
set via_reach 3.0
foreach row [$block getRows] {
    set row_bottom [microns [[$row getBBox] yMin]]
    if {$row_bottom > $cluster_top && $row_bottom < $cluster_top + $macro_halo + $via_reach} {
        odb::dbRow_destroy $row
    }
}

# CORE GRID
# Metal1 rails in the band join TopMetal1 straps, and TopMetal2 straps run over the whole
# core. TopMetal2 straps stay 4 um wide, below the 5 um at which the kit widens their spacing.
# TopMetal1 straps are kept off the clusters, which use that layer for their own grid.
define_pdn_grid -name core -voltage_domains {CORE} -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 45.6 -offset 10.0
set supply_pitch 40.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch $supply_pitch -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# CLUSTERS
# Each cluster's TopMetal1 supply pins join the TopMetal2 straps that cross it
define_pdn_grid -name cluster -macro -cells $hard_blocks -grid_over_boundary
add_pdn_connect -grid cluster -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAMs stand in R0, so their Metal4 supply pins run north-south and Metal5 straps
# cross them. TopMetal1 straps over each SRAM carry them up to the TopMetal2 straps, since
# the core's TopMetal1 straps stop at the SRAM grids.
define_pdn_grid -name sram -macro -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $out/pdn_failed_vias.rpt

# CHANNEL STRAPS
# pdngen also cuts core straps inside the cluster halos, which fill the channels, so the
# TopMetal2 straps over the clusters and those over the band would form two pieces of
# each net. A pair of TopMetal1 straps in each channel, drawn after the grid, joins every
# TopMetal2 strap from the south edge to the first one in the band.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [$tech findLayer TopMetal1]
set strap_width [expr {4 * $dbu}]
set strap_space [$strap_layer getSpacing]
set supply_cut {}
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
        && [$box getDX] == $strap_width && [$box getDY] == $strap_width} {
        set supply_cut $via
        break
    }
}
if {$supply_cut eq ""} {
    error "the grid has no 4 x 4 um TopMetal1 to TopMetal2 via for the channel straps"
}

# TopMetal1 shapes of the grid and TopVia2 cuts already placed
set taken {}
set top_cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"TopMetal1" ni $layers} continue
                if {$layers eq {TopMetal1 TopMetal2}} {
                    lappend top_cuts [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend taken [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# A channel strap keeps a spacing from every TopMetal1 shape, or lies exactly on a band
# strap of its own net. Where it overlaps one only in part, the two straps' TopVia2 arrays
# fall out of step and their cuts merge or crowd (TV2.a, TV2.b in run top-9).
proc strap_fits {net_name left right low high} {
    foreach shape $::taken {
        lassign $shape other x1 y1 x2 y2
        if {$y2 + $::strap_space <= $low || $y1 - $::strap_space >= $high} continue
        if {$x2 + $::strap_space <= $left || $x1 - $::strap_space >= $right} continue
        if {$other eq $net_name && $x1 == $left && $x2 == $right} continue
        return 0
    }
    return 1
}

set band_reach [expr {[[[$block findInst [lindex $clusters 0]] getBBox] yMax] + round(($macro_halo + $supply_pitch) * $dbu)}]
for {set index 1} {$index < [llength $clusters]} {incr index} {
    set channel_west [[[$block findInst [lindex $clusters [expr {$index - 1}]]] getBBox] xMax]
    set channel_east [[[$block findInst [lindex $clusters $index]] getBBox] xMin]
    foreach {net_name from} {VDD 2.0 VSS 14.0} {
        set net [$block findNet $net_name]
        set crossings {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                if {[$box xMin] <= $channel_west && [$box xMax] >= $channel_east && [$box yMax] <= $band_reach} {
                    lappend crossings [list [$box yMin] [$box yMax]]
                }
            }
        }
        if {[llength $crossings] < 2} {
            error "the $net_name channel strap of channel $index crosses fewer than two TopMetal2 straps"
        }
        set crossings [lsort -integer -index 0 $crossings]
        set low [lindex $crossings 0 0]
        set high [lindex $crossings end 1]

        # Place nearest the usual offset, 2 um clear of both cluster outlines. A strap on a
        # band strap of its own net need only stay inside the channel: in run top-18 the
        # band's straps took 2890.88 to 2902.88 um of the 20 um channel 3, and the VSS one
        # stood 1.12 um from the cluster outline. The cluster's TopMetal1 obstruction stops
        # 2.7 um inside its west edge and 3.7 um inside its east edge.
        set preferred [expr {$channel_west + round($from * $dbu)}]
        set candidates [list $preferred]
        set on_band {}
        foreach shape $taken {
            lassign $shape other x1 y1 x2 y2
            lappend candidates [expr {$x2 + $strap_space}] [expr {$x1 - $strap_space - $strap_width}]
            if {$other eq $net_name && $x2 - $x1 == $strap_width} {
                lappend candidates $x1
                lappend on_band $x1
            }
        }
        set left ""
        foreach candidate [lsort -integer -unique $candidates] {
            set clearance [expr {$candidate in $on_band ? 0 : 2 * $dbu}]
            if {$candidate < $channel_west + $clearance || $candidate + $strap_width > $channel_east - $clearance} continue
            if {![strap_fits $net_name $candidate [expr {$candidate + $strap_width}] $low $high]} continue
            if {$left eq "" || abs($candidate - $preferred) < abs($left - $preferred)} {
                set left $candidate
            }
        }
        if {$left eq ""} {
            error "no place for the $net_name channel strap in channel $index"
        }
        set right [expr {$left + $strap_width}]
        puts [format "channel %d %s strap at %.2f um" $index $net_name [microns $left]]

        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $strap_layer $left $low $right $high STRIPE
        lappend taken [list $net_name $left $low $right $high]
        foreach crossing $crossings {
            set x [expr {($left + $right) / 2}]
            set y [expr {([lindex $crossing 0] + [lindex $crossing 1]) / 2}]
            set placed 0
            foreach cut $top_cuts {
                lassign $cut other x1 y1 x2 y2
                if {$other eq $net_name && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                odb::dbSBox_create $swire $supply_cut $x $y STRIPE
            }
        }
    }
}
