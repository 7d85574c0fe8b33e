name,figure,value
beam_cluster,bench_cycles_per_sample,4
beam_cluster,bench_input_msps,31.36
beam_cluster,cell_area_um2,968833
beam_cluster,core_area_um2,1.70209e+06
beam_cluster,die_area_um2,1.73228e+06
beam_cluster,excepted_endpoints,15302
beam_cluster,exceptions,8
beam_cluster,hold_slack_ns,0.03351
beam_cluster,max_delays_ns,14
beam_cluster,period_ns,7.2727
beam_cluster,power_mw,48.3834
beam_cluster,setup_slack_ns,-0.968042
beam_cluster,synth_cells,47252
beam_cluster,timed_endpoints,46002
beam_cluster,wire_length_um,3.35258e+06
