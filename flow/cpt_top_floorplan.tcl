set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# CLUSTERS
# The four clusters stand in one row on the south edge, west to east, with plain channels
set x $core_x
foreach name $clusters {
    set inst [$block findInst $name]
    place_macro -macro_name $name -orientation R0 -location [list $x $core_y] -exact
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}
set cluster_top [expr {$core_y + [[[$block findInst [lindex $clusters 0]] getMaster] getHeight] / double($dbu)}]

# PORT LISTS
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
set read_side_ports [port_names {host_out_*}]

# SRAMS
# The first dynamics table takes the north-west corner, the measurement FIFO the north-east
# corner, and the second table stands west of the FIFO, all with pins facing south into the band.
# With both tables in the west half, the band under them (146 um) overflowed at global
# route by 27,000 gcell edges; the interpolator now sits in full band height between them.
# The gap between the second table and the FIFO holds the host read-side pins, which
# leave from the FIFO's read port, at one and a half times their pin spacing.
set sram_gap [expr {2 * $macro_halo + 10.0 * ceil(1.5 * [llength $read_side_ports] * $pin_spacing / 10.0)}]
proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size u_dyn_table0/u_macro] table_width table_height
lassign [master_size u_meas_fifo/u_macro] fifo_width fifo_height
place_macro -macro_name u_dyn_table0/u_macro -orientation R0 \
    -location [list $core_x [expr {$core_top - $table_height}]]
# place_macro snaps the location to its grid, up to 0.19 um past the core's east edge,
# so the FIFO starts a site further west
set fifo_x [expr {$core_right - $fifo_width - 0.48}]
place_macro -macro_name u_meas_fifo/u_macro -orientation R0 \
    -location [list $fifo_x [expr {$core_top - $fifo_height}]]
set table1_x [expr {$fifo_x - $sram_gap - $table_width}]
place_macro -macro_name u_dyn_table1/u_macro -orientation R0 \
    -location [list $table1_x [expr {$core_top - $table_height}]]

# PINS
# Signal pins stay on the band's share of each edge. ADC pins are on the west edge and
# timebase pins on the east edge. On the north edge, scan and the host write side share
# the span between the two tables, scan to the west and the write side next to the
# packet decoder, and the host read side stands in the gap beside the FIFO.
set band_bottom [expr {$cluster_top + 2 * $macro_halo}]
set north_from [expr {$core_x + $table_width + $macro_halo}]
set north_to [expr {$table1_x - $macro_halo}]
set north_middle [expr {($north_from + $north_to) / 2}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_bottom [expr {$core_top - $table_height - $macro_halo}]] \
    -pin_names [port_names {clk_adc rst_adc_n adc_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_from $north_middle] \
    -pin_names [port_names {clk_scan test_mode scan_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_middle $north_to] \
    -pin_names [port_names {clk_host rst_host_n host_in_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$table1_x + $table_width + $macro_halo}] [expr {$fifo_x - $macro_halo}]] \
    -pin_names $read_side_ports
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_bottom [expr {$core_top - $fifo_height - $macro_halo}]] \
    -pin_names [port_names {clk_core rst_core_n tb_*}]
place_pins -hor_layers [lindex $pin_layers 1] -ver_layers [lindex $pin_layers 0] -min_distance $pin_spacing
