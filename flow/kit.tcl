# KIT FILES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_name slow_1p08V_125C
set site CoreSite
set kit_srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# SYNTHESIS
# Scan flops come from scan replacement, and the clock gates only from the RTL wrapper.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# TRACKS
# Pitches of 0.48 in x and 0.42 in y on Metal1 to Metal5 sit on the cells' pin grid, which
# the kit's own track file misses.
set track_pitch {0.48 0.42}
