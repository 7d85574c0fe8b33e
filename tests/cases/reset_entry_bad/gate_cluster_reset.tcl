source flow/kit.tcl
read_liberty $cell_lib
read_verilog $::env(NETLIST)
link_design cpt_top

# GATED RESET
# An AND gate with test_mode in front of u_cluster2/rst_n, as a test-mode reset gate
# would sit there.
set pin [get_pins u_cluster2/rst_n]
set reset_net [get_nets -of_objects $pin]
disconnect_pin [get_nets -of_objects $pin] $pin
make_net reset_entry_gated
make_instance reset_entry_gate [get_lib_cells */sg13g2_and2_1]
connect_pin $reset_net reset_entry_gate/A
connect_pin test_mode reset_entry_gate/B
connect_pin reset_entry_gated reset_entry_gate/X
connect_pin reset_entry_gated u_cluster2/rst_n
puts "u_cluster2/rst_n gated with test_mode"
write_verilog $::env(OUT)
