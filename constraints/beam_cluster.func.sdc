# CLK_CORE
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OPERATING MODE
# Functional mode keeps the reset synchroniser in the path
set_case_analysis 0 [get_ports test_mode]
# Scan shift is timed in its own mode. Left free here, scan_en's budget would have to
# reach every clock gate's test enable through its 7,600-flop tree.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set data_inputs [get_ports {smp_* epoch cfg_valid cfg_addr* cfg_data* meas_ready scan_en scan_in*}]
set data_outputs [all_outputs]
# Timing views are written without a driving cell, which the view would fold into every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core rst_n test_mode}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.01 $data_outputs

# CONFIGURATION, SAMPLE AND MEASUREMENT PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# RESET
# rst_n is asserted asynchronously and released through the cluster's own synchroniser,
# so only its wire to the synchroniser is bounded
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
