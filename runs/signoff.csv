name,figure,value
beam_cluster,bench_cycles_per_sample,4
beam_cluster,bench_input_msps,31.36
beam_cluster,cell_area_um2,961538
beam_cluster,core_area_um2,1.98742e+06
beam_cluster,die_area_um2,2.02004e+06
beam_cluster,excepted_endpoints,15684
beam_cluster,exceptions,8
beam_cluster,hold_slack_ns,0.01449
beam_cluster,max_delays_ns,43.78
beam_cluster,period_ns,7.2727
beam_cluster,power_mw,48.9663
beam_cluster,setup_slack_ns,0.233155
beam_cluster,synth_cells,43432
beam_cluster,timed_endpoints,46949
beam_cluster,wire_length_um,3.33165e+06
cpt_top,bench_cycles_per_sample,4
cpt_top,bench_input_msps,31.36
cpt_top,cell_area_um2,325730
cpt_top,core_area_um2,9.29956e+06
cpt_top,die_area_um2,9.39277e+06
cpt_top,excepted_endpoints,3986
cpt_top,exceptions,16
cpt_top,hold_slack_ns,0.017849
cpt_top,max_delays_ns,52.0527
cpt_top,period_ns,7.2727
cpt_top,power_mw,211.726
cpt_top,setup_slack_ns,0.094607
cpt_top,synth_cells,15735
cpt_top,timed_endpoints,12635
cpt_top,wire_length_um,1.80974e+06
