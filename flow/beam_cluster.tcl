# DESIGN
set period_ns 7.2727
set sram_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set hard_blocks {}

# FLOORPLAN
set utilisation 0.56
set utilisation_target 0.56
set core_margin 4.0                      ;# die edge to core, um
set die_limit {947.52 2131.92}          ;# um, the outline frozen at RTL freeze
set top_aspect 1.6                       ;# width over height of the top's core
set channel 20.0                         ;# plain channel between clusters at the top, um
set macro_halo 10.0
set pin_layers {Metal2 Metal3}
set macro_plan {
    u_history/u_macro   R90  east
    u_loopstate/u_macro R270 west
}
set pin_plan {* north}

# ROUTING
set min_layer Metal2
set max_layer Metal5
set supply_layer TopMetal1

# SCAN
set scan_domains {clk_core 4}                  ;# clock root and chain count

# PLACEMENT
set place_density 0.65
