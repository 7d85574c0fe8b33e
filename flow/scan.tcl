source $::env(FLOW_DIR)/load.tcl
read_db $out/floorplan.odb
read_sdc $::env(SDC_FUNC)

# SCAN FLOPS
# Every flop is swapped for its scan twin here, before the power grid, because
# scan_replace fails on a database that holds one. Chains are stitched after global
# placement, when the flops' places are known.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {[string match sg13g2_df* $name]} {
        incr plain
    }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
    error "$plain flops have no scan twin"
}

write_db $out/scan.odb
