# Turns the history SRAM's pins west and moves one sample pin to the south edge, both of
# which the floorplan check must reject.
read_db $::env(OUT)/global_place.odb
set block [ord::get_db_block]

set history [$block findInst u_history/u_macro]
set box [$history getBBox]
$history setPlacementStatus PLACED
$history setOrient R270
$history setLocation [$box xMin] [$box yMin]
$history setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {smp_i[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 200000 0 [expr {200000 + $width}] $height

write_db $::env(OUT)/floorplan_bad.odb
