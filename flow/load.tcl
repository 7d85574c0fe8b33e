set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# SLOW CORNER VIEWS
read_liberty $cell_lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner_name.lib
}
foreach block $hard_blocks {
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner_name.lib
}
