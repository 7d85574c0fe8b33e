set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# SRAMS
# Both SRAMs stand rotated along the side edges from the south edge, with their pins facing
# the logic between them.
set history [$block findInst u_history/u_macro]
set loopstate [$block findInst u_loopstate/u_macro]
$history setOrient R90
$history setLocation [$core xMin] [$core yMin]
$loopstate setOrient R270
$loopstate setLocation [expr {[$core xMax] - [[$loopstate getMaster] getHeight]}] [$core yMin]
foreach inst [list $history $loopstate] {
    $inst setPlacementStatus FIRM
}

# PINS
# Every port is on the north edge, grouped by interface from west to east
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
            }
        }
    }
    return $names
}
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
proc north {from to} {
    upvar width width
    return [format "top:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}
set_io_pin_constraint -region [north 0.05 0.40] -pin_names [port_names {cfg_*}]
set_io_pin_constraint -region [north 0.40 0.60] -pin_names [port_names {clk_core rst_n epoch smp_*}]
set_io_pin_constraint -region [north 0.60 0.88] -pin_names [port_names {meas_*}]
set_io_pin_constraint -region [north 0.88 0.97] -pin_names [port_names {test_mode scan_*}]
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -min_distance 2
