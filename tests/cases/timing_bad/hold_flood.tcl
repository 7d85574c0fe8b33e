read_db $::env(ODB)
set block [ord::get_db_block]

# HOLD CELLS PAST THE BUDGET
# Unplaced delay cells named as hold repair names its buffers, adding 10% to the
# standard-cell area, as a runaway repair would.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
}
set count [expr {int(ceil(0.1 * $area / ([$delay getWidth] * double([$delay getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $delay hold[expr {9000000 + $index}]
}
puts "$count hold cells added"
write_db $::env(OUT_ODB)
