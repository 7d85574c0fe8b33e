run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
bc-1,beam_cluster,global_place,-93.117,-613002,-0.624,not run,not run,902383,scan_en unbuffered before repair; supply pins of placement buffers open (flow_checks.rst)
bc-1,beam_cluster,place,-0.379,-57.6,-0.609,not run,not run,916292,28 chained repair buffers on one carry net (beam_cluster_repair_chains.rst)
bc-2,beam_cluster,place,0.020,0.0,-0.625,not run,not run,927102,chains removed; stage failed on an unmatched buffer name
bc-3,beam_cluster,place,0.019,0.0,-0.590,not run,not run,925531,die 892.80 x 2010.96 um; utilisation 0.560 at floorplan and 0.606 placed
top-1,cpt_top,pdn,,,,,,,grid check fails on the band rails once the SRAM grids are added (cpt_top_grid.rst)
top-1,cpt_top,global_place,-2.429,-104.1,-0.589,not run,not run,271461,placed by hand past the failed grid check; die 3651.36 x 2294.46 um
top-1,cpt_top,place,-0.715,-3.36,-0.587,not run,not run,274237,placed by hand past the failed grid check; 159 chained repair buffers removed; worst in u_dyn_interp (worst_paths.rst)
top-1b,cpt_top,pdn,,,,,,,trial on the top-1 floorplan: channel straps in the core grid are cut by the cluster halos and channel repair fails (PDN-0179)
top-1c,cpt_top,pdn,,,,,,,trial on the top-1 floorplan: a TopMetal1/TopMetal2 core ring is cut by the cluster halos and the grid stays in two pieces (PSM-0069)
bc-4,beam_cluster,global_place,-90.565,-572637,-0.590,not run,not run,900626,committed RTL; die 882.72 x 1984.50 um
bc-4,beam_cluster,place,-0.001,-0.003,-0.613,not run,not run,915062,committed RTL; timing view written from this run
top-2,cpt_top,pdn,,,,,,,first band row 1.34 um above the cluster halos gets no via stack (PDN-0179); die 3611.52 x 2268.00 um (cpt_top_grid_join.rst)
top-3,cpt_top,global_place,-0.482,-5.357,-0.595,not run,not run,267606,grid whole: first band row removed and channel straps join the band to the clusters
top-3,cpt_top,place,0.045,0.0,-0.604,not run,not run,270563,cluster output arcs shortened by 11.5 ns in the timing view (cluster_timing_view.rst)
top-4,cpt_top,global_place,-0.610,-4.426,-0.607,not run,not run,267718,timing view without the clock tree path
top-4,cpt_top,place,0.060,0.0,-0.606,not run,not run,270531,worst u_dyn_interp/offset[18] to u_mult/acc_sum[5]; cross-boundary worst +0.25 (scan_out[3]); utilisation 0.591
bc-5,beam_cluster,global_place,-93.553,-537548,-0.578,not run,not run,863293,product registered a cycle ahead of its slot (commit 764e043); scan_en unbuffered before repair
bc-5,beam_cluster,place,0.017,0.0,-0.572,not run,not run,876573,die 877.92 x 1973.16 um; 44519 cells and 7643 flops synthesised; utilisation 0.559 at floorplan
top-5,cpt_top,global_place,-0.566,-5.395,-0.609,not run,not run,267424,on bc-5's abstract (commit 764e043)
top-5,cpt_top,place,0.030,0.0,-0.565,not run,not run,270278,die 3591.84 x 2260.44 um; utilisation 0.552 at floorplan and 0.585 placed; 13917 cells of its own
bc-6,beam_cluster,cts,-1.018,-79.4,-1.896,not run,not run,933638,tree built with 4- and 8-drive buffers and no fixed buffer distance; SDC read before the tree (beam_cluster_clock_tree.rst)
bc-6,beam_cluster,skew,-0.586,-37.0,-0.341,not run,not run,933899,SRAM clocks -0.835 and -0.743 ns and accumulators +0.533 ns at slow; scan_en held low in func
bc-6,beam_cluster,repair,0.051,0.0,0.025,not run,not run,956976,placement parasitics; scan_en tree buffered in the flow
bc-6,beam_cluster,groute,0.025,0.0,-0.010,0,not run,958451,global-route parasitics; antenna repair 236 to 0
bc-6,beam_cluster,route,-1.142,-13.7,0.007,0,0,958517,sign-off extraction: 56 setup endpoints miss in u_engine; 37 slew and 11 capacitance pins over at SRAM pins; 8 clock nets with 16 loads; DRC 0; LVS clean
bc-6-eco,beam_cluster,eco,-1.395,-58.5,0.032,0,0,,"sign-off extraction after the ECO's full reroute: setup worse, fanout met (runs/beam_cluster_routed_timing.rst)"
bc-7,beam_cluster,repair,0.109,0.0,0.026,not run,not run,963038,flow slew limit 1 ns and repair margins; clock fanout split at the tree stage
bc-7,beam_cluster,route,-0.666,-21.6,0.005,0,0,,sign-off extraction on the routed database before the ECO: 63 endpoints miss; 44 slew pins over in u_engine
bc-7,beam_cluster,eco,-0.968,-36.8,0.034,0,0,968833,"sign-off whole run: DRC 0; LVS, antenna, IR 0.035%, gatesim, equivalence, crossings pass; 28 slew pins and 35 unbuffered ports open; utilisation 65.4%"
top-6,cpt_top,groute,,,,27675,not run,,five passes with -allow_congestion; both knot tables in the west half (runs/cpt_top_band_congestion.rst)
top-7,cpt_top,repair,-0.309,-0.430,0.019,not run,not run,310056,second table moved east; band sized for 56% after growth; die 3591.84 x 2294.46 um
top-7,cpt_top,groute,-0.328,-0.482,0.030,2654,not run,310725,five passes then stopped with overflow left to detailed routing
top-8,cpt_top,repair,-0.415,-0.850,0.020,not run,not run,307650,on bc-7's cluster views; worst path a row of 37 rebuffer cells in u_dyn_interp
top-8,cpt_top,groute,-0.453,-0.968,0.030,2282,not run,310252,432 diodes at the cluster pins before global route; overflow peaks at 81 tracks a gcell column at x 2300 um
top-8,cpt_top,route,,,,,,,detailed route stopped at iteration 14 with 302 markers and 9 to 12 minutes an iteration (runs/cpt_top_route.rst)
bc-7-inc,beam_cluster,eco,,,,,465479,,"trial: incremental ECO; DRT-1010 on SRAM-pin nets, then every net routed again over the old wires (runs/beam_cluster_eco_trials.rst)"
bc-7-s06,beam_cluster,groute,-0.429,-0.904,0.024,,not run,987242,trial: flow slew limit 0.6 ns; 3104 repair buffers; stopped in detailed route (runs/beam_cluster_eco_trials.rst)
top-9,cpt_top,repair,0.309,0.000,0.026,not run,not run,305982,band 40 um taller (die 3591.84 x 2332.26 um); 16 chained rebuffer cells removed; 6 threads
top-9,cpt_top,groute,0.299,0.000,0.032,343,not run,308546,overflow at the corner of the second table's west end
top-9,cpt_top,route,-0.549,,-0.071,343,3,,OpenROAD extraction x1.12/x0.88; 3 Metal5 shorts over the second table's south edge; 683 pins over the flow's 1 ns slew limit; 8 threads
top-9,cpt_top,eco,-0.781,-53.78,-2.101,,6,310710,"sign-off whole run: func setup met, hold -0.075 ns; shift setup -0.781 and hold -2.101 ns; DRC 6 at channel straps; LVS, antenna, routing, IR pass; gatesim fails; 12 threads"
bc-7-syn1,beam_cluster,place,0.048,,,not run,not run,824188,register-free modules flattened before mapping; 39431 synthesised cells; bc-7 floorplan (runs/beam_cluster_synthesis.rst)
bc-8-region,beam_cluster,global_place,-6.460,-1757.6,-0.288,not run,not run,843246,trial: loop engine region between the SRAM columns; new outline and fitted wire RC; 4 threads (runs/beam_cluster_engine_region.rst)
bc-8-region,beam_cluster,place,-2.890,-357.1,-0.280,not run,not run,858146,trial: region released after global placement; not used
bc-8-free,beam_cluster,global_place,-0.912,-143.5,-0.534,not run,not run,866547,control without the region; bc-7 synthesis; 4 threads
bc-8-free,beam_cluster,place,0.019,0.000,-0.527,not run,not run,869640,control without the region
band-1,cpt_top,groute,-1.483,,0.031,3580,not run,,top-9 floorplan on the placed bc-8 cluster (926.40 x 2075.22 um); chains ordered by y; peak 99 at x 2261 um; bc-7 timing views (runs/cpt_top_band.rst)
band-2,cpt_top,groute,-1.480,,0.030,0,not run,,top-9 floorplan; chains ordered by x
band-4,cpt_top,groute,-0.794,,0.026,0,not run,,host read-side pins beside the FIFO; chains ordered by x; band 55.8% at global route
bc-8,beam_cluster,global_place,-0.780,-159.3,-0.552,not run,not run,834693,register-free modules flattened (39431 cells); fitted wire RC; derived die 926.40 x 2075.22 um; 8 threads
bc-8,beam_cluster,place,0.042,0.000,-0.546,not run,not run,836680,
bc-8,beam_cluster,repair,-0.258,-1.552,0.024,not run,not run,938778,131 SRAM input buffers beside their pins
bc-8,beam_cluster,groute,-0.300,-1.856,0.030,0,not run,940422,flow estimate; worst path a recovery check on the reset tree
bc-8,beam_cluster,route,-0.425,-3.456,-0.073,0,0,,flow extraction (kit rules x1.12/x0.88) at the start of the ECO
top-10,cpt_top,groute,-3.887,-71.96,0.030,0,not run,319128,stopped: u_dyn_interp prefix adder merged by synthesis and mapped as a 60-stage chain (u_dyn_interp/beam[4] to doppler_step[31]); shift balance 13 delay cells; 87 shift hold buffers
bc-8,beam_cluster,eco,-0.866,-35.61,0.036,0,0,944823,sign-off whole run: setup misses through one ECO buffer on 333 fF (fanout24191); slews met; ports buffered; crossings fail (chain 2 ends on the reset synchroniser's first stage); DRC LVS antenna gatesim mutants IR pass (runs/beam_cluster_bc8.rst)
bc-8-eco2,beam_cluster,eco,-0.727,-31.76,0.055,,,,trial: a second ECO round on bc-8's final database; every electrical limit met; sign-off slack and electrical only; not used
top-11,cpt_top,place,-0.276,-4.700,-0.555,not run,not run,276081,prefix adders kept whole; host read side beside the FIFO; chains along the band; die 3785.76 x 2381.40 um; 8 threads
top-11,cpt_top,repair,-0.373,-7.606,0.026,not run,not run,307026,163 chained repair buffers removed; shift balance 15 delay cells; shift hold repair 144 buffers
top-11,cpt_top,groute,-0.391,-8.154,0.031,0,not run,311941,flow estimate
top-11,cpt_top,route,-0.302,-6.034,-0.010,0,0,,flow extraction at the start of the ECO
top-11,cpt_top,eco,-0.072,-0.487,-0.275,0,0,313401,sign-off whole run: func setup -0.072 ns (interpolator multiplier); shift hold -0.275 ns from scan_in[16] and adc_i; clocks gatesim DRC LVS antenna IR pass; power 208.25 mW
top-11-shift-eco,cpt_top,eco,-0.524,,0.007,,,,trial: the ECO run again on top-11's final database with the shift constraints; shift hold met; func setup worse (u_dyn_interp/capture1 to rate_step); one capacitance pin at 315 fF; not used
top-11-eco3,cpt_top,eco,-0.017,-0.047,0.020,,,,trial: the two-round ECO of commit f1003f8 on top-11's routed database; shift delay cells resized (ADC 0.42 and host 0.26 ns late to within 0.07 ns); shift hold met; electrical and clocks pass; sign-off slack electrical clocks only (runs/eco_rounds.rst)
bc-9-chain,beam_cluster,eco,,,,,,,trial: a third ECO round on bc-9's final database that first removes chained repair buffers (109 found); stopped in remove_buffers inside the incremental global route (GRT-0703 no segment connects to the pin position); not used (runs/beam_cluster_bc9.rst)
bc-9,beam_cluster,place,0.060,0,-0.582,not run,not run,834116,clean-checkout make signoff; core sized for 23% growth; die 938.40 x 2105.46 um; 8 threads
bc-9,beam_cluster,repair,-0.363,-26.642,0.027,not run,not run,935447,flow estimate
bc-9,beam_cluster,groute,-0.391,-31.989,0.025,0,not run,937455,flow estimate
bc-9,beam_cluster,route,-0.522,-8.671,-0.039,0,0,,flow extraction at the start of ECO round 1
bc-9,beam_cluster,eco,-0.216,-0.567,0.057,0,0,941920,sign-off whole run: setup misses on 3 divider endpoints through a 36-cell rebuffer chain; electrical crossings DRC LVS antenna gatesim mutants IR pass (runs/beam_cluster_bc9.rst)
top-12,cpt_top,place,0.023,0,-0.581,not run,not run,273327,clean-checkout make signoff on bc-9's views; die 3833.76 x 2407.86 um; 8 threads
top-12,cpt_top,repair,0.201,0,0.027,not run,not run,304970,34 chained repair buffers removed; 8 shift delay cells
top-12,cpt_top,groute,0.169,0,0.031,1,not run,308198,flow estimate; one gcell edge over
top-12,cpt_top,route,0.112,0,0.017,0,0,,flow extraction at the start of ECO round 1
top-12,cpt_top,eco,0.303,0,0.066,0,0,310863,sign-off whole run: setup and hold met in every mode and corner; electrical clocks DRC LVS antenna gatesim mutants IR pass; crossings open on the reset into the clusters (tool row); levels open (runs/cpt_top_top12.rst)
bc-9-chains,beam_cluster,groute,-0.391,-30.378,0.025,0,not run,936450,trial: bc-9's repair stage again from its skew database with chain removal enabled for the cluster (109 chained repair buffers removed); worst path unchanged (u_slot_seq/slot[3] to u_dump beam_overflow); not routed (runs/beam_cluster_bc9.rst)
bc-10,beam_cluster,repair,-0.355,-23.499,0.025,not run,not run,934053,109 chained repair buffers removed and repaired by sizing; skew stage taps 0.25 ns ahead and makes it up with delay cells (SRAMs -0.842 and -0.841 ns)
bc-10,beam_cluster,groute,-0.384,-28.652,0.030,0,not run,935898,flow estimate; worst path u_slot_seq/slot[3] to u_dump through a repair-stage hold cell
bc-10,beam_cluster,route,-0.229,,-0.035,0,0,,flow extraction at the start of ECO round 1 (bc-9: -0.522)
bc-10,beam_cluster,eco,-0.401,-21.160,0.024,0,0,,flow extraction of the final database; ECO hold repair allowed to cost setup put a 0.63 ns cell on u_slot_seq/slot[3] after the trim and gate balance; not signed off; superseded by bc-11 (runs/beam_cluster_bc10.rst)
bc-11,beam_cluster,eco,0.088,0,0.051,0,0,940970,sign-off whole run: SIGNOFF PASS; ECO hold repair without -allow_setup_violations; flow extraction of the final database read -0.150 ns (runs/beam_cluster_bc10.rst)
top-13,cpt_top,route,,,,,,,on bc-10's views; stopped in detailed routing when bc-10 was given up
top-14,cpt_top,repair,0.233,0,0.023,not run,not run,302901,81 chained repair buffers removed; taps balanced against the cluster's unscheduled registers (difference -0.007 ns at slow)
top-14,cpt_top,groute,0.207,0,0.031,0,not run,306233,flow estimate
top-14,cpt_top,route,0.275,,-0.110,0,0,,flow extraction at the start of ECO round 1; 49 electrical violations
top-14,cpt_top,eco,0.407,0,0.052,0,0,309346,sign-off whole run: SIGNOFF OPEN (29 passed; crossings open on the tool row); flow extraction of the final database read +0.249 ns (runs/cpt_top_top14.rst)
bc-12,beam_cluster,route,-0.229,,-0.035,0,0,,flow extraction at the start of ECO round 1; stages through detailed routing have bc-11's content keys and figures
bc-12,beam_cluster,eco,-1.009,-113.187,-0.016,0,,,first try (stopped in round 2): flow extraction at the start of round 2; with the two-drive buffer barred the repair took 1.2 ns delay cells as fan-out buffers (beam_cluster_bc12.rst)
bc-12,beam_cluster,eco,0.147,0,0.010,0,0,941225,sign-off whole run: SIGNOFF PASS (28 passed) with the kit's Liberty; flow extraction of the final database +0.147 ns and hold +0.014 ns; skew schedule misses at slow (beam_cluster_bc12.rst)
top-15,cpt_top,repair,0.093,0,0.003,not run,not run,303676,flow estimate; on bc-12's views with antenna areas
top-15,cpt_top,groute,0.064,0,0.031,0,not run,306996,flow estimate; antenna repair saw the cluster pins (54 then 24 violations; 36 diodes)
top-15,cpt_top,route,0.278,,-0.076,0,0,,flow extraction at the start of ECO round 1; 55 electrical violations
top-15,cpt_top,eco,0.233,0,0.021,0,0,309985,sign-off whole run: SIGNOFF OPEN (28 passed; crossings open on the tool row); flow extraction of the final database +0.233 ns and hold +0.030 ns (cpt_top_top15.rst)
bc-12-trim,beam_cluster,eco,0.188,0,0.015,0,0,,trial: a trim-only third round on a copy of bc-12 final (resizes within one footprint and a 0.02 ns window); lane 1 banks 1 and 2 from 0.583 and 0.572 to 0.502 and 0.488 ns; flow extraction; not in the flow (beam_cluster_bc12.rst)
bc-13,beam_cluster,eco,0.188,0,0.011,0,0,941258,sign-off whole run: SIGNOFF PASS (28 passed) and release bars pass; a third ECO round trims the schedule after routing; flow extraction of the final database +0.188 ns and hold +0.015 ns; skew schedule passes; withdrawn with top-16 (beam_cluster_bc13.rst)
top-16,cpt_top,global_place,-6.786,-2310.917,-0.514,not run,not run,270538,on bc-13's views; the carry chain registers of u_dyn_interp scattered over 870 um (beam_cluster_bc13.rst)
top-16,cpt_top,place,-2.930,-74.248,-0.518,not run,not run,280236,flow estimate; target_epoch[0] to offset[31]
top-16,cpt_top,repair,-2.989,-48.862,0.013,not run,not run,321171,flow estimate
top-16,cpt_top,groute,-3.074,-51.052,0.032,0,not run,324529,flow estimate; stopped in detailed routing
top-16-views12,cpt_top,global_place,-0.264,-0.797,-0.561,not run,not run,270600,trial: top-16's tap.odb placed with bc-12's cluster timing views; compact chain as in top-15 (beam_cluster_bc13.rst)
top-16-region,cpt_top,global_place,-0.042,-0.042,-0.509,not run,not run,,trial: placement region for the epoch arithmetic; the place stage's check_placement stops with an exception in OpenROAD (beam_cluster_bc13.rst)
top-16-prefix,cpt_top,place,-1.527,-39.021,-0.473,not run,not run,,trial: epoch arithmetic on prefix adders; worst path moves to u_dyn_interp/u_mult/acc_sum (beam_cluster_bc13.rst)
top-16-virtual,cpt_top,place,0.031,0,-0.552,not run,not run,275448,trial: global placement with -keep_resize_below_overflow 0 on bc-13's views; the same figure on bc-12's views (beam_cluster_bc13.rst)
top-16-prefix-virtual,cpt_top,place,0.073,0,-0.539,not run,not run,280294,trial: prefix-adder netlist with -keep_resize_below_overflow 0 (beam_cluster_bc13.rst)
bc-13-virtual,beam_cluster,place,-1.240,-96.521,-0.536,not run,not run,822602,trial: the cluster with -keep_resize_below_overflow 0; bc-12's place stage read +0.060 (beam_cluster_bc13.rst)
top-16-virtual,cpt_top,eco,0.163,0,0.009,0,0,315250,trial to GDS in a copy: sign-off slack passes; clocks fail on clock slew 183 ps at typ; routing and DRC fail on minimum area from the third round's exit; ECO round 1 first stopped on RSZ-3006 (beam_cluster_bc13.rst)
top-17-trial-a,cpt_top,eco,0.103,,-0.011,0,0,316160,trial in a copy on top-16-virtual's placement with bc-13's views: far clock leaves buffered (clocks pass); sign-off slack fails on shift hold at fast (15 host input endpoints); round 3 kept eco2.odb (cpt_top_top17.rst)
top-17-trial-b,cpt_top,eco,0.065,0,0.037,0,0,,trial a with the 0.1 ns shift hold margin: sign-off slack clocks electrical and routing pass (cpt_top_top17.rst)
bc-14,beam_cluster,eco,0.200,0,0.009,0,0,941220,sign-off whole run: SIGNOFF PASS (28 passed); ECO rounds 1 to 3 with the output-port nets held; flow extraction at the starts of rounds 1 to 3: -0.229 +0.174 +0.141 ns; of the final database +0.200 ns and hold +0.013 ns (cpt_top_top17.rst)
top-17,cpt_top,global_place,-63.954,-62396.992,-0.548,not run,not run,248916,flow estimate with virtual repair: the placer's buffers are taken out again (cpt_top_top17.rst)
top-17,cpt_top,place,0.031,0,-0.552,not run,not run,275395,flow estimate
top-17,cpt_top,cts,-1.025,-43.108,-0.331,not run,not run,289665,flow estimate; 36 registers fed apart from their leaf
top-17,cpt_top,repair,0.086,0,0.019,not run,not run,308785,flow estimate; shift hold then +0.094 ns with the 0.1 ns margin
top-17,cpt_top,groute,-0.311,-0.727,0.078,0,not run,316264,flow estimate; the shift hold repair's delay cell on u_sample_seq/epoch_pulse
top-17,cpt_top,route,-0.108,,0.022,0,0,,flow extraction at the start of ECO round 1; 50 electrical violations
top-17,cpt_top,eco,0.094,0,0.011,0,0,318433,sign-off whole run: SIGNOFF OPEN (28 passed; crossings open on the tool row); flow extraction at the starts of rounds 2 and 3: -0.062 and +0.094 ns; round 3 found nothing to trim and kept eco2.odb (cpt_top_top17.rst)
top-17-trial-c,cpt_top,eco,0.091,0,0.032,0,,316644,trial in a copy: shift hold margin 0.03 ns with 0.07 ns more on the data ports; sign-off slack clocks electrical and routing pass; band utilisation 56.2% still over 56.0% (cpt_top_top17.rst)
bc-15,beam_cluster,global_place,-0.422,-33.969,-0.574,not run,not run,847269,"flow estimate; visit registers in the loop engine (7902c19); synthesis 781,842 um2 with scan twins (40,066 cells); die 946.56 x 2120.58 um"
bc-15,beam_cluster,place,0.057,0,-0.592,not run,not run,849206,flow estimate
bc-15,beam_cluster,cts,-1.242,-95.235,-2.156,not run,not run,921055,flow estimate; registers at 2.137 ns mean; the skew stage first stopped on the history SRAM's early tap (cpt_top_top18.rst)
bc-15,beam_cluster,skew,-0.878,-68.599,-0.343,not run,not run,921606,flow estimate; SRAM chains from the clock port at -0.824 and -0.842 ns
bc-15,beam_cluster,repair,-0.341,-33.5,0.022,not run,not run,955837,flow estimate
bc-15,beam_cluster,groute,-0.349,-40.808,0.030,0,not run,957568,flow estimate
bc-15,beam_cluster,eco,0.155,,0.009,,,,flow extraction at the starts of rounds 1 to 3: -0.296 -0.356 +0.155 ns; round 3 found nothing to trim; sign-off then failed electrical on u_loopstate/u_macro/A_DOUT[26] at 112.1 fF against 64 (cpt_top_top18.rst)
bc-15,beam_cluster,patch,0.119,0,-0.000174,0,0,962490,sign-off whole run: SIGNOFF FAIL (27 passed; failed: slack); the patch stage buffered u_loopstate/u_macro/A_DOUT[26] and rerouted every net; hold -0.000174 ns at fast on the scan input of u_engine/code_phase[4]; electrical passes; mutants 28 of 30 and 19 of 20 (cpt_top_top18.rst)
top-18,cpt_top,global_place,-77.097,-66443.079,-0.537,not run,not run,253798,"flow estimate with virtual repair; on bc-15's patched views; synthesis 243,876 um2 (14,150 cells); die 3866.40 x 2426.76 um"
top-18,cpt_top,place,0.040,0,-0.543,not run,not run,280557,flow estimate
top-18,cpt_top,cts,-1.118,-58.654,-0.398,not run,not run,294506,flow estimate; 23 registers fed apart from their leaf
top-18,cpt_top,repair,0.131,0,0.005,not run,not run,314989,flow estimate; shift hold then +0.095 ns with the 0.1 ns margin
top-18,cpt_top,groute,0.117,0,0.031,0,not run,321031,flow estimate
top-18,cpt_top,patch,0.282,0,0.053,0,0,322836,"sign-off whole run: SIGNOFF OPEN (26 passed; open: mutants and crossings on their tool rows, levels on the cluster's hold miss); flow extraction at the starts of ECO rounds 1 to 3: +0.072 +0.258 +0.232 ns; the patch stage found no driver over its capacitance limit (cpt_top_top18.rst)"
bc-16,beam_cluster,global_place,-1.044,-46.929,-0.554,not run,not run,847269,"flow estimate; core sized for a growth of 1.238 (c379e93); synthesis 781,842 um2 with scan twins (40,066 cells); die 947.52 x 2131.92 um"
bc-16,beam_cluster,place,0.040,0,-0.547,not run,not run,849522,flow estimate
bc-16,beam_cluster,cts,-1.298,-80.117,-2.220,not run,not run,921561,flow estimate
bc-16,beam_cluster,skew,-1.291,-43.055,-0.339,not run,not run,921942,flow estimate; SRAM clocks -0.810 ns against -0.80 at slow
bc-16,beam_cluster,repair,-0.273,-1.816,0.025,not run,not run,956156,flow estimate
bc-16,beam_cluster,groute,-0.286,-2.229,0.027,0,not run,958061,flow estimate
bc-16,beam_cluster,eco,-0.093,,0.024,,,,flow extraction at the starts of rounds 1 to 3: -0.316 -0.046 -0.093 ns; round 3 found nothing to trim (cpt_top_top19.rst)
bc-16,beam_cluster,patch,0.233,0,0.0145,0,0,961538,sign-off whole run after the stale hold row was removed: SIGNOFF PASS (28 passed); patch round 1 trimmed g_lane[1].u_correlator/hold24984 from dlygate4sd3 to dlygate4sd2 (flow extraction -0.093 to +0.233 ns); rounds 2 and 3 found nothing (cpt_top_top19.rst)
top-19,cpt_top,global_place,-76.991,-66549.075,-0.567,not run,not run,253798,"flow estimate with virtual repair; on bc-16's views; synthesis 243,876 um2 (14,150 cells); core margin 7 um (c379e93); die 3864.48 x 2430.54 um"
top-19,cpt_top,place,0.041,0,-0.560,not run,not run,280615,flow estimate
top-19,cpt_top,cts,-0.964,-48.053,-0.377,not run,not run,294971,flow estimate; 37 registers fed apart from their leaf
top-19,cpt_top,skew,-0.959,-47.891,-0.499,not run,not run,294952,flow estimate
top-19,cpt_top,repair,0.191,0,0.018,not run,not run,314535,flow estimate
top-19,cpt_top,groute,0.176,0,0.086,0,not run,322423,flow estimate
top-19,cpt_top,patch,0.047,0,0.0215,0,0,324449,sign-off whole run: SIGNOFF OPEN (27 passed; open: mutants and crossings on their tool rows); flow extraction at the starts of ECO rounds 1 to 3: +0.200 +0.084 +0.047 ns; the patch stage found nothing to mend; own skew schedule misses at slow by 0.004 ns (cpt_top_top19.rst)
top-20,cpt_top,schedule,0.040,0,0.0121,0,0,324493,sign-off whole run: SIGNOFF OPEN (27 passed; open: mutants and crossings on their tool rows); top-19 patched database with its SRAM clocks trimmed against flat timing in two rounds (flow extraction at their starts: +0.047 and +0.052 ns setup); own checks all pass (cpt_top_top20.rst)
top-21,cpt_top,schedule,0.072,0,0.0185,0,0,325387,sign-off whole run: SIGNOFF OPEN (27 passed; open: mutants and crossings on their tool rows); block_outputs stage with 62 buffers and no diodes; stricter antenna deck: 38 gates over 200 up to 912.8 at buffer inputs; own checks stopped unfinished (cpt_top_top22.rst)
top-22,cpt_top,schedule,0.095,0,0.0178,0,0,325730,sign-off whole run: SIGNOFF OPEN (28 passed; open: crossings on its tool row; mutants 26 of 30 pass); block_outputs stage with 62 buffers and 62 diodes; own checks all pass; stricter antenna deck: no net of the top's own (cpt_top_top22.rst)
