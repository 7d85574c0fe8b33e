Top run top-15
==============

Run top-15 is the top built on cluster run bc-12's views in the clean-checkout ``make -j2
signoff SIGNOFF_FLAGS=--record`` of 2026-12-26 (``runs/release.rst``). Its flow scripts are
top-14's but for two changes that reach it: the cluster's abstract now gives each pin its
antenna gate or diffusion area, so the top's antenna repair and sign-off's antenna check judge
the nets into the clusters; and the ECO's slew and setup repair uses no buffer or inverter of
less than four drives and no delay cell (``runs/beam_cluster_bc12.rst``). Its floorplan was
built again because bc-12's views changed.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - source
   * - place
     - +0.049
     - -0.573
     - flow estimate
   * - tree
     - -0.232
     - -0.413
     - flow estimate
   * - skew
     - -0.227
     - -0.352
     - flow estimate
   * - repair
     - +0.093
     - +0.003
     - flow estimate; 834 buffers in 396 nets, 312 cells resized, 76 hold buffers
   * - global route
     - +0.064
     - +0.031
     - flow estimate; no overflow. Antenna repair found 54 violations, then 24, and put in
       36 diodes (one left, then none)
   * - start of ECO round 1
     - +0.278
     - -0.076
     - flow extraction, 55 electrical violations
   * - start of ECO round 2
     - +0.243
     - +0.001
     - flow extraction, 55 electrical violations
   * - final
     - +0.233
     - +0.030
     - flow extraction of the final database
   * - final
     - **+0.233**
     - **+0.021**
     - sign-off, every mode and corner (hold at fast in shift; +0.033 ns in func)

The 55 electrical violations that the flow reports at both ECO rounds are slews of up to
1.97 ns on the ``test_mode`` nets into the clusters, the reset synchronisers' bypass gates and
the clock muxes' selects, read in the ECO's session, whose SDC leaves ``test_mode`` free.
Sign-off holds ``test_mode`` by case analysis in each mode and its electrical check passes
(19 of 19). They were not analysed further.

The ECO's schedule trim in round 1 resized ``u_dyn_table0``'s delay cell from
``dlygate4sd1`` to ``dlygate4sd2`` (-0.900 to -0.822 ns), the FIFO write clock's from
``dlygate4sd2`` to ``dlygate4sd1`` (-0.723 to -0.802 ns), and put a ``buf_2`` beside ``B_CLK``
(-0.101 to -0.010 ns). Round 2 found every offset within its window and changed nothing. In the
ECO round 1 added 5 buffers, 22 hold buffers and 19 diodes, and round 2 2 buffers, 4 hold
buffers and 2 diodes; every port stayed buffered and detailed routing ended with no marker.

Sign-off
--------

``signoff run signoff/cpt_top.toml -j 6 --record`` gave **SIGNOFF OPEN** (28 passed; open:
crossings; not applicable: lock, frozen, rebuilt, faults, record). The one open item is the
``tool:`` row on ``rst_core_n`` into the clusters; ``make check-reset-entry`` passes.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.233
     - +0.110
   * - func
     - typ
     - +1.423
     - +0.093
   * - func
     - fast
     - +1.959
     - +0.033
   * - shift
     - slow
     - +4.788
     - +0.110
   * - shift
     - typ
     - +8.971
     - +0.087
   * - shift
     - fast
     - +11.316
     - +0.022

Own checks
----------

On the same layouts with sign-off's parasitics (``make signoff``'s own checks):

* flat timing through the hierarchy passes: func setup +0.150 ns at slow and hold +0.019 ns at
  fast, shift setup +4.714 ns and hold +0.019 ns. At top-14 it missed func setup by 0.147 ns on
  the cluster's ``u_slot_seq/slot[3]`` path, which the cluster's own sign-off, on the
  platform's older Liberty, had passed; with bc-12's ECO that path is met in the cluster too;
* ``clk_core`` insertion delay 4.745 ns at slow through the hierarchy (mean 4.225 ns, limit
  5.1 ns); skew 0.472 ns at slow and 0.245 ns at fast; ``clk_adc`` 0.039 ns, ``clk_host``
  0.073 ns;
* the top's scheduled offsets pass at both corners: at slow the tables at -0.867 and -0.779 ns,
  the FIFO write clock at -0.865 ns (intent -0.80) and ``B_CLK`` at +0.005 ns (intent 0); the
  cluster's accumulator banks miss at slow (``runs/beam_cluster_bc12.rst``);
* hold buffers 0.80% of cell area; utilisation 55.6% of the band; widest plain channel
  20.0 um; TopMetal2 spacing and grid current density pass (worst Metal1 rail at 14% of its
  limit); scan shift through 20 chains, the four-state reset run, the clock-gate reset check and
  the reset entry into the clusters pass, each with its failing case.

The kit's stricter antenna deck finds no net of the top's own over the ratio
(``runs/antenna_strict.rst``, Run top-15).
