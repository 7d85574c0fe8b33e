read_db $::env(ODB)
set block [ord::get_db_block]

# EVERY SECOND STANDARD CELL
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
    }
}

write_db $::env(OUT)
