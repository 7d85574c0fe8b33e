Top detailed route (top-8, top-9)
=================================

Run top-8: the band of top-7 on bc-7's cluster views
----------------------------------------------------

Run top-8 rebuilt the top on the routed cluster's views (run bc-7). The floorplan was top-7's:
the second knot table beside the FIFO in the north-east, and the band sized for 56% after
growth. It added one step before global routing: 432 diodes (``sg13g2_antennanp``) at the
cluster pins, 284 beside cluster inputs and 148 beside the gates that cluster outputs drive.
The cluster's abstract has no antenna values, so check_antennas cannot judge those nets.

Global route left 2,282 gcell edges over capacity, 1,386 of them on Metal3. Detailed routing
then slowed as it went:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5276.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 560.      (iteration 6,  1 min)
   [INFO DRT-0199]   Number of violations = 335.      (iteration 11, 6 min)
   [INFO DRT-0199]   Number of violations = 313.      (iteration 12, 12 min)
   [INFO DRT-0199]   Number of violations = 302.      (iteration 13, 9 min)

At 10 minutes an iteration, and with 50 iterations left, it was stopped.

Diagnosis
~~~~~~~~~

Overflow, by gcell column (7.2 um wide), from the congestion report of global route:

* Nearly all of it was horizontal, at x = 2,000 to 2,450 um.
* The peak was 81 tracks at x = 2,300 um.
* That is the west end of the second table (x = 2,054 to 2,839 um). Under the table the band
  keeps 150 um for logic. Through that strip pass the table's own pins, cluster 2's pins and
  all the lengthwise traffic to the east.
* 1,886 of the 2,274 overflowing gcells had no capacity at all. They lie over the clusters,
  where the router had pushed wires it could not place in the band.

A gcell row holds about 25 horizontal tracks here, so the neck was short by about 3.3 rows
(24 um) at full use.

The worst setup path at global route (-0.453 ns) was not a wire: the repair stage had strung
37 ``rebuffer`` cells in a row on ``u_dyn_interp/target_epoch[1]`` to ``target_epoch[6]``. The
placement stage removes such chains, but the repair stage did not.

Fixes for top-9
~~~~~~~~~~~~~~~

* The band is 40 um taller than its area needs (``band_routing_allowance`` in
  ``flow/floorplan.tcl``). That is 1.7 times the neck's shortfall. The die is 3,591.84 x
  2,332.26 um, against 3,591.84 x 2,294.46 um.
* The repair stage removes chained rebuffer cells at the top and repairs those paths again by
  sizing alone.

Run top-9
---------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS after repair (ns)
     - setup WNS at global route (ns)
     - hold at global route (ns)
     - overflow
     - where
   * - top-8
     - -0.415
     - -0.453
     - +0.030
     - 2,282
     - x = 2,000 to 2,450 um, peak 81 tracks
   * - top-9
     - +0.309
     - +0.299
     - +0.032
     - 343
     - x = 2,000 to 2,200 um, the corner at the table's west end

The repair removed 16 chained buffers. The 343 edges left are at the corner where the band
steps down from its full height to the strip under the second table.

Detailed routing of top-9 took 28 minutes on 8 threads. It reached 2 markers at iteration 20,
sat between 1 and 3 until iteration 64, and ended with 3:

.. code-block:: text

   violation type: Short
   	srcs: net:VSS net:u_dyn_table1/net9139
   	bbox = (2104.2200, 2203.1400) - (2104.4200, 2205.1400) on Layer Metal5

All three are one net's wrong-way Metal5 jog across the supply stripes over the second table's
south edge. The check then found 24 nets over the antenna ratio. Repair placed 33 diodes, and
the second detailed route ended with the same 3 markers and no antenna violation.

OpenROAD's extraction of that routed database (capacitance x1.12 at slow, x0.88 at fast) read:

* setup -0.549 ns at slow, on the interpolator's multiplier (``u_dyn_interp/u_mult/acc_sum[47]``,
  ``u_dyn_interp/h10[16]``);
* hold -0.071 ns at fast;
* 683 pins over the flow's 1.0 ns slew limit, the worst on the test_mode and reset nets (2.42 ns).

So the ECO stage was needed.

ECO of top-9
------------

The ECO repairs against that extraction, takes up every signal wire and routes again. Its
first attempt stopped after its own diode round:

.. code-block:: text

   [INFO GRT-0015] Inserted 24 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The ECO's global route had ended with congestion under ``-allow_congestion``. The diode repair
ran without that flag and marked the guides congested. The ECO's diode rounds at the top now
pass ``-allow_congestion`` too.

The second ECO run routed clean: the first detailed route ended with 0 markers, the diode round
placed 24 diodes, and the last route left no antenna violation. The flow's own extraction read
setup -1.066 ns at slow after the reroute, against -0.549 ns before it. That is the same loss as
at the cluster: the repair is made on the old wires, and the full reroute lays new ones.

Sign-off on top-9 (whole run, both modes, every corner, 30 minutes on 12 jobs):

.. code-block:: text

   FAIL  drc          3 of 6 items passed
           fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (889.24, 2015.16) in cpt_top, (1804.20, 2012.06) in cpt_top
   FAIL  slack        29 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.075023 ns (at least 0), scan_in[17] to u_meas_write_sync/g_bit[7].u_sync/meta$_DFF_PN0_/SCD
           fail setup/shift/slow_1p08V_125C: -0.78086 ns (at least 0), rst_host_n to u_packet_decoder/words[4][26]$_DFFE_PP_/D
           fail hold/shift/slow_1p08V_125C: -2.1009 ns (at least 0), u_adc_fifo/u_write_pointer/gray[3]$_DFF_PN0_/Q to u_adc_fifo/u_write_gray_sync/g_bit[3].u_sync/meta$_DFF_PN0_/D
   FAIL  gatesim      1 of 20 items passed
           fail synth/test=workload: BENCH FAIL at 81626.3 ns: block 0 beam 25 word 1 is e0010000, expected 0baf0000
   SIGNOFF FAIL cpt_top (not signed off): 23 passed; failed: gatesim, crossings, drc, slack, clocks, electrical, levels, record

Functional setup is met at every corner at the top, and LVS, routing, antennas, the grid, IR
drop, equivalence, the bench, coverage and the mutants pass. Every failing item is in
``signoff/pending``.

Not done on top-9: the kit's stricter antenna deck was run once on the top's GDS as a probe
(24 markers in the Ant.b rules of Metal4 to TopMetal2, not analysed).
