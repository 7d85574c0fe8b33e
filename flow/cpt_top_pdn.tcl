set block [ord::get_db_block]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set cluster_top [microns [[[$block findInst [lindex $clusters 0]] getBBox] yMax]]

# CORE GRID
# Metal1 rails in the band join TopMetal1 straps, and TopMetal2 straps run over the whole
# core. TopMetal2 straps stay 4 um wide, below the 5 um at which the kit widens their spacing.
# TopMetal1 straps are kept off the clusters, which use that layer for their own grid.
define_pdn_grid -name core -voltage_domains {CORE} -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 45.6 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 40.0 -offset 8.0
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
