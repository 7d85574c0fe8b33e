# CLK_SCAN
# clk_core carries the scan clock from the top's clock mux during shift
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# OPERATING MODE
# Shift holds the scan enable high and bypasses the reset synchroniser
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set data_inputs [get_ports {smp_* epoch cfg_valid cfg_addr* cfg_data* meas_ready scan_in*}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core rst_n test_mode scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.01 $data_outputs

# SCAN AND DATA PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# The tester changes rst_core_n 20 to 24 ns after clk_scan rises, and the top takes up to 4 ns more to bring it to rst_n
set_input_delay {*}$outside -max 28.0 [get_ports rst_n]
set_input_delay {*}$outside -min 20.0 [get_ports rst_n]

# With the synchroniser bypassed, rst_n must reach every flop before the next edge at 40 ns, less the setup uncertainty
set_max_delay 39.78 -ignore_clock_latency -from [get_ports rst_n]

# Removal holds by the same protocol, since rst_n changes no sooner than 20 ns after a clk_scan edge
set_false_path -hold -from [get_ports rst_n]
