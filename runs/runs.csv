run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
bc-1,beam_cluster,global_place,-93.117,-613002,-0.624,not run,not run,902383,scan_en unbuffered before repair; supply pins of placement buffers open (flow_checks.rst)
bc-1,beam_cluster,place,-0.379,-57.6,-0.609,not run,not run,916292,28 chained repair buffers on one carry net (beam_cluster_repair_chains.rst)
bc-2,beam_cluster,place,0.020,0.0,-0.625,not run,not run,927102,chains removed; stage failed on an unmatched buffer name
bc-3,beam_cluster,place,0.019,0.0,-0.590,not run,not run,925531,die 892.80 x 2010.96 um; utilisation 0.560 at floorplan and 0.606 placed
top-1,cpt_top,pdn,,,,,,,grid check fails on the band rails once the SRAM grids are added (cpt_top_grid.rst)
top-1,cpt_top,global_place,-2.429,-104.1,-0.589,not run,not run,271461,placed by hand past the failed grid check; die 3651.36 x 2294.46 um
top-1,cpt_top,place,-0.715,-3.36,-0.587,not run,not run,274237,placed by hand past the failed grid check; 159 chained repair buffers removed; worst in u_dyn_interp (worst_paths.rst)
