set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $out/place.odb
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# VIEWS
file mkdir $out/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract/${level}_$corner.lib
if {$corner eq $corner_name} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
