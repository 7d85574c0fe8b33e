source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT)/$::env(STAGE).odb

# VIEW
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true

# UNITS
# Highlight groups give each unit its own colour: loop engine and SRAM wrappers, correlator
# lanes, NCO rings, dump registers, and the rest as placed.
set units {
    0 {u_engine/* u_history/* u_loopstate/*}
    1 {g_lane*u_correlator*}
    2 {g_lane*u_nco_ring*}
    3 {u_dump/*}
}
foreach {group patterns} $units {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution $::env(IMAGE)
