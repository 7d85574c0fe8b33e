# SCAN ENABLE IN THE FLOW
# Sign-off holds scan_en low in the functional mode. The flow leaves it free, so that
# its tree is buffered to the fanout limit and the shift paths get hold repair; setup
# from it is left to the shift mode and its 40 ns period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
