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

define_pdn_grid -name sram -macro -cells $sram_macros -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen -failed_via_report $out/pdn_failed_vias.rpt
