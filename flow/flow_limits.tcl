# SCAN ENABLE IN THE FLOW
# Sign-off holds scan_en low in the functional mode. The flow leaves it free, so that
# its tree is buffered to the fanout limit and the shift paths get hold repair; setup
# from it is left to the shift mode and its 40 ns period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# SLEW AND CAPACITANCE MARGINS
# Placement estimates read long nets light: after routing the cluster's loop engine had
# one-drive cells on 260 fF and 1.6 ns edges, and the SRAM outputs drove three times their
# 64 fF limit. The flow holds data nets to 1 ns, which buffers such nets before routing.
set_max_transition 1.0 [current_design]
