# CLK_SCAN
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.22 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# OPERATING MODE
# The clock muxes pass clk_scan to every domain and the reset synchronisers are bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# SCAN AND DATA PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set data_inputs [get_ports {adc_i* adc_q* adc_valid host_in_data* host_in_valid host_out_ready tb_epoch scan_in*}]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESETS
set resets [get_ports {rst_core_n rst_adc_n rst_host_n}]

# The tester changes a reset only while clk_scan is low, 20 to 24 ns after its rising edge
set_input_delay {*}$outside -max 24.0 $resets
set_input_delay {*}$outside -min 20.0 $resets

# With the synchronisers bypassed, each reset must reach every flop before the next edge at 40 ns, less the setup uncertainty
set_max_delay 39.78 -ignore_clock_latency -from $resets

# Removal holds by the same protocol, since no reset changes within 20 ns after a clk_scan edge
set_false_path -hold -from $resets
