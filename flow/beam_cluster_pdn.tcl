set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set history [[$block findInst u_history/u_macro] getBBox]
set loopstate [[$block findInst u_loopstate/u_macro] getBBox]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core_left [microns [$core xMin]]

# CORE GRID
# Metal1 rails join TopMetal1 straps, which are the block's supply pins where the top
# connects from TopMetal2. The logic straps stop short of the SRAM columns.
set strap_pitch 45.6
set logic_from [expr {[microns [$history xMax]] + $macro_halo - $core_left}]
set logic_to [expr {[microns [$loopstate xMin]] - $macro_halo - $core_left}]
define_pdn_grid -name core -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch \
    -offset $logic_from -number_of_straps [expr {int(($logic_to - $logic_from - 12.0) / $strap_pitch) + 1}]

# SRAM COLUMNS
# The rotated SRAMs' Metal4 supply pins run east-west in bands as narrow as 19 um, so
# straps every 8 um cross each band with via stacks through Metal5.
set dense_pitch 8.0
foreach box [list $history $loopstate] {
    set from [expr {[microns [$box xMin]] - $core_left + 1.0}]
    set count [expr {int(([microns [$box getDX]] - 6.0) / $dense_pitch) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch $dense_pitch \
        -offset $from -number_of_straps $count
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# East-west straps tie the TopMetal1 straps together and join nothing below them, since
# channel repair fails between Metal1 rails and parallel Metal5 straps (PDN-0179). Each
# strap lies midway between two rails, clear of the rails' via stacks, and a pair every
# 20 rows takes about 5% of the Metal5 tracks. pdngen ends them at the last logic strap
# before each SRAM halo, which keeps them off the SRAMs and their pins.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set metal5_width 1.2
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
    -pitch [expr {20 * $row_height}] -offset [expr {10.5 * $row_height}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_macros -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen -failed_via_report $out/pdn_failed_vias.rpt
