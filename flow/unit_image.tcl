source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT)/$::env(STAGE).odb

# UNIT OF EACH CELL
# Loop engine and SRAM wrappers, correlator lanes, NCO rings and dump registers get a
# colour each; macros are drawn as outlines.
set units {
    engine {u_engine/* u_history/* u_loopstate/*}
    lane {g_lane*u_correlator*}
    nco {g_lane*u_nco_ring*}
    dump {u_dump/*}
}
set block [ord::get_db_block]
set handle [open $::env(IMAGE).txt w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set kind other
    if {[$master isBlock]} {
        set kind macro
    } else {
        foreach {unit patterns} $units {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set kind $unit
                    break
                }
            }
            if {$kind ne "other"} break
        }
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
exec python3 $::env(FLOW_DIR)/unit_image.py $::env(IMAGE).txt $::env(IMAGE_WIDTH) $::env(IMAGE)
file delete $::env(IMAGE).txt
