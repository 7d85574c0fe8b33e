read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# LOWEST VSS STRAP
set vss [$block findNet VSS]
set strap ""
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && ($strap eq "" || [$box yMin] < [$strap yMin])} {
            set strap $box
        }
    }
}
set left [expr {[$strap xMin] + 100 * $dbu}]
set right [expr {$left + 300 * $dbu}]
set bottom [expr {[$strap yMax] + 3 * $dbu}]

# RING SEGMENT
# 8 um wide and 300 um long, 3 um above the strap
set ring [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $ring $layer $left $bottom $right [expr {$bottom + 8 * $dbu}] RING

# SIGNAL WIRE
# A plain routed wire 3 um above the ring segment
set net [odb::dbNet_create $block tm2_spacing_case]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set centre [expr {$bottom + 12 * $dbu}]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $left $centre
$encoder addPoint $right $centre
$encoder end

write_db $::env(OUT)
