source flow/kit.tcl
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(ODB)

# DELAY CHAIN
# Twenty delay cells in front of the first register's clock pin make it about 10 ns late,
# past every limit on insertion delay and skew and past a whole clock period.
set first [lindex [lsort [lmap pin [all_registers -clock_pins] {get_full_name $pin}]] 0]
for {set index 0} {$index < 20} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $first] \
        -buffer_name clock_delay_chain_$index -net_name clock_delay_chain_$index
}
puts "delay chain in front of $first"
write_verilog $::env(NETLIST)
