name,figure,value
beam_cluster,bench_cycles_per_sample,4
beam_cluster,bench_input_msps,31.36
beam_cluster,cell_area_um2,941220
beam_cluster,core_area_um2,1.94351e+06
beam_cluster,die_area_um2,1.97576e+06
beam_cluster,excepted_endpoints,15364
beam_cluster,exceptions,8
beam_cluster,hold_slack_ns,0.009325
beam_cluster,max_delays_ns,43.78
beam_cluster,period_ns,7.2727
beam_cluster,power_mw,48.9
beam_cluster,setup_slack_ns,0.199902
beam_cluster,synth_cells,42885
beam_cluster,timed_endpoints,46004
beam_cluster,wire_length_um,3.28829e+06
cpt_top,bench_cycles_per_sample,4
cpt_top,bench_input_msps,31.36
cpt_top,cell_area_um2,318433
cpt_top,core_area_um2,9.09612e+06
cpt_top,die_area_um2,9.23116e+06
cpt_top,excepted_endpoints,3934
cpt_top,exceptions,16
cpt_top,hold_slack_ns,0.010864
cpt_top,max_delays_ns,52.0527
cpt_top,period_ns,7.2727
cpt_top,power_mw,211.318
cpt_top,setup_slack_ns,0.09434
cpt_top,synth_cells,15490
cpt_top,timed_endpoints,12449
cpt_top,wire_length_um,1.78719e+06
