# DESIGN
set period_ns 7.2727
set sram_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {beam_cluster}
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

# SYNTHESIS
# The interpolator's two prefix adders keep their own hierarchy. Merged into the interpolator,
# ABC mapped the Doppler difference as a 60-stage chain, 3.9 ns over at global route (run top-10).
set keep_modules {prefix_adder*}

# FLOORPLAN
set utilisation 0.56
set utilisation_target 0.56
set core_margin 7.0                      ;# two rows, so that the band keeps 283.5 um over 560-row clusters
set die_limit {3870.24 2430.54}         ;# um, the outline frozen at RTL freeze
set channel 20.0
set macro_halo 10.0
set pin_layers {Metal2 Metal3}
set pin_spacing 1.0                       ;# um, the east share of the band is short
set macro_plan {
    u_cluster0           R0 ""
    u_cluster1           R0 ""
    u_cluster2           R0 ""
    u_cluster3           R0 ""
    u_dyn_table0/u_macro R0 south
    u_dyn_table1/u_macro R0 south
    u_meas_fifo/u_macro  R0 south
}
set pin_plan {
    adc_*      west
    clk_adc    west
    rst_adc_n  west
    host_*     north
    clk_host   north
    rst_host_n north
    clk_scan   north
    test_mode  north
    scan_*     north
    tb_*       east
    clk_core   east
    rst_core_n east
}

# ROUTING
set min_layer Metal2
set max_layer TopMetal1
set supply_layer TopMetal2

# SCAN
set scan_domains {u_clkmux_adc/u_mux 1 u_clkmux_host/u_mux 1 u_clkmux_core/u_mux 2}

# PLACEMENT
set place_density 0.65
