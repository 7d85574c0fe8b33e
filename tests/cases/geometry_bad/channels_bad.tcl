read_db $::env(ODB)
set block [ord::get_db_block]

# SECOND CLUSTER 12 UM EAST
set cluster [$block findInst u_cluster1]
set location [$cluster getLocation]
$cluster setPlacementStatus PLACED
$cluster setLocation [expr {[lindex $location 0] + 12 * [$block getDbUnitsPerMicron]}] [lindex $location 1]
$cluster setPlacementStatus LOCKED

write_db $::env(OUT)
