source $::env(FLOW_DIR)/load.tcl
read_db $out/pdn.odb

# WELL TAPS
# Rows already stop at the macro halos. The kit's cells carry their own well ties, so
# taps are placed only if the library offers a well-tap cell.
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} {
            lappend taps [$master getName]
        }
    }
}
if {[llength $taps] > 0} {
    tapcell -tapcell_master [lindex $taps 0] -distance 30
    global_connect
} else {
    puts "no well-tap cell in the library, rows need none"
}

write_db $out/tap.odb
