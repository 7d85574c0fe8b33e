name,figure,value
beam_cluster,bench_cycles_per_sample,4
beam_cluster,bench_input_msps,31.36
beam_cluster,cell_area_um2,944823
beam_cluster,core_area_um2,1.89068e+06
beam_cluster,die_area_um2,1.92248e+06
beam_cluster,excepted_endpoints,15354
beam_cluster,exceptions,8
beam_cluster,hold_slack_ns,0.036213
beam_cluster,max_delays_ns,43.78
beam_cluster,period_ns,7.2727
beam_cluster,power_mw,48.3297
beam_cluster,setup_slack_ns,-0.865703
beam_cluster,synth_cells,42885
beam_cluster,timed_endpoints,45999
beam_cluster,wire_length_um,3.29301e+06
cpt_top,bench_cycles_per_sample,4
cpt_top,bench_input_msps,31.36
cpt_top,cell_area_um2,313401
cpt_top,core_area_um2,8.882e+06
cpt_top,die_area_um2,9.01541e+06
cpt_top,excepted_endpoints,3938
cpt_top,exceptions,16
cpt_top,hold_slack_ns,-0.274844
cpt_top,max_delays_ns,52.0527
cpt_top,period_ns,7.2727
cpt_top,power_mw,208.246
cpt_top,setup_slack_ns,-0.07218
cpt_top,synth_cells,15490
cpt_top,timed_endpoints,12451
cpt_top,wire_length_um,1.73931e+06
