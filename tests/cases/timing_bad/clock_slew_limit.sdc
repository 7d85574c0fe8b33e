source constraints/beam_cluster.func.sdc

# A clock-path slew limit that no tree in this kit meets
set_max_transition 0.02 -clock_path [get_clocks clk_core]
