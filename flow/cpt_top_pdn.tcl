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
set supply_cut {}
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
        && [$box getDX] == 4 * $dbu && [$box getDY] == 4 * $dbu} {
        set supply_cut $via
        break
    }
}
if {$supply_cut eq ""} {
    error "the grid has no 4 x 4 um TopMetal1 to TopMetal2 via for the channel straps"
}
set band_reach [expr {[[[$block findInst [lindex $clusters 0]] getBBox] yMax] + round(($macro_halo + $supply_pitch) * $dbu)}]
for {set index 1} {$index < [llength $clusters]} {incr index} {
    set channel_west [[[$block findInst [lindex $clusters [expr {$index - 1}]]] getBBox] xMax]
    foreach {net_name from} {VDD 2.0 VSS 14.0} {
        set net [$block findNet $net_name]
        set left [expr {$channel_west + round($from * $dbu)}]
        set right [expr {$left + 4 * $dbu}]
        set crossings {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMax] <= $band_reach} {
                    lappend crossings [list [$box yMin] [$box yMax]]
                }
            }
        }
        if {[llength $crossings] < 2} {
            error "the $net_name channel strap at [microns $left] um crosses fewer than two TopMetal2 straps"
        }
        set crossings [lsort -integer -index 0 $crossings]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $strap_layer $left [lindex $crossings 0 0] $right [lindex $crossings end 1] STRIPE
        foreach crossing $crossings {
            lassign $crossing low high
            odb::dbSBox_create $swire $supply_cut [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
        }
    }
}
