set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# SLOW AND FAST CORNERS
# Setup is repaired at slow and hold at both. The kit's fast SRAM views are characterised
# at -55 C.
define_corners slow fast
foreach {corner name sram_name} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_name.lib
    }
    foreach block $hard_blocks {
        read_liberty -corner $corner $::env(BUILD)/$block/abstract/${block}_$name.lib
    }
}
