# CLOCKS
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_adc -period 31.25 [get_ports clk_adc]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OPERATING MODE
# The clock muxes pass the functional clocks and the reset synchronisers stay in the path
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC, WEST EDGE
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max 14.0 [get_ports {adc_i* adc_q* adc_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_i* adc_q* adc_valid}]

# HOST LINK, NORTH EDGE
set outside [at_mean_arrival clk_host]
set host_inputs [get_ports {host_in_data* host_in_valid host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data* host_out_valid}]
set_input_delay {*}$outside -max 10.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 8.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# TIMEBASE, EAST EDGE
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.6 [get_ports tb_epoch]
set_input_delay {*}$outside -min 0.0 [get_ports tb_epoch]
set_output_delay {*}$outside -max 2.9 [get_ports {tb_phase* tb_phase_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {tb_phase* tb_phase_valid}]

# SCAN PORTS
# With scan_en held low the chain ends still drive scan_out, so each scan port gets the
# cluster budget against the clock of its chain. Chains 0 to 15 run through the clusters,
# 16 is the top's clk_adc chain, 17 its clk_host chain and 18 and 19 its clk_core chains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[18] scan_out[19]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 4.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[16]}]
set outside [at_mean_arrival clk_host]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[17]}]

# RESETS
# Each reset is asserted asynchronously and released by its own synchroniser in every
# domain that it clears, so only the wire to the synchronisers is bounded. The bound
# counts from the port itself: rst_core_n also reaches the clk_adc and clk_host
# synchronisers, which a reference to the core tree's mean arrival would charge with 4 ns.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set_input_delay -clock clk_host 0.0 [get_ports rst_host_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_host_n}]

# CLOCK DOMAIN CROSSINGS
# clk_adc to clk_core carries the sample FIFO words through the read mux to the cluster
# sample registers and the write pointer's Gray code; one core period keeps every word
# settled before the synchronised pointer selects it
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# clk_core to clk_adc carries the sample FIFO read pointer's Gray code
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
# clk_host to clk_core carries the inbound FIFO words and pointers and the measurement FIFO read pointer
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
# clk_core to clk_host carries the measurement FIFO write pointer and the inbound FIFO read pointer
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
