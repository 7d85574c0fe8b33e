Top clock trunk
===============

``flow/cpt_top_cts.tcl`` builds the top's clock on its placed database. ``clk_core`` enters
on the east edge and passes ``u_clkmux_core/u_mux``. A buf_16 beside the mux drives a trunk
of buf_16 buffers at most 300 um apart, west along the band to the centre of the four
cluster clock pins (x = 1,882 um). There it splits into a west and an east branch, each
ending at the midpoint of its two cluster pins, and two more buffers reach each pin. The
last buffer of each tap stands on the first row above its cluster. The top's registers and
SRAMs hang on a tap of their own at the centre, and the clock gate in ``u_dyn_interp`` on
another. The tree builder then grows leaf trees from those two taps and from the
``clk_adc`` and ``clk_host`` roots. Every net of the three clocks keeps 8 loads or fewer.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - slow latency at its end (ns)
   * - mux root and trunk
     - 7 buf_16
     - 1.26 at the centre
   * - branches
     - 3 + 3 buf_16
     - 1.72
   * - cluster taps
     - 2 buf_16 each
     - 2.032 to 2.042 at the pins
   * - top taps and balance
     - 2 buf_16, 4 dlygate4sd3_1, 1 buf_2
     - 2.65 at the register tap
   * - leaf trees
     - 357 buffers (89 buf_16), 40 loads from the tree builder
     - 3.85 mean at the top's registers
   * - long wires
     - 23 buf_16 to SRAM pins and leaf roots, 13 on the clock inputs, 2 more mux roots
     -

Slew on the trunk stays under 0.15 ns at slow, and 0.08 ns at the cluster pins. The worst
pin of all three trees is a leaf buffer input of the top's register tree at 0.385 ns.

Cluster latency
---------------

The top's registers are balanced to the clusters' registers, so the stage needs the
cluster's own mean latency. It measures it on the cluster's routed database with the
extracted parasitics of its views, in a second OpenROAD session with both corners. (The
trials below ran on earlier cluster databases with placement estimates.) The cluster SDC is read without driving cells, as it
is for the timing views, because the tap buffer's delay is already part of the latency at
the pin. With the SDC's buf_4 on ``clk_core`` the same database read 0.20 ns higher (1.968
against 1.764 ns).

The timing view cannot give this figure. Its clock tree path holds only the earliest and
latest sink, and the earliest is an SRAM that the skew schedule moves 0.9 ns early:

.. list-table::
   :header-rows: 1

   * - source, cluster ``skew.odb``
     - slow (ns)
   * - view, ``min_clock_tree_path``
     - 0.920
   * - view, ``max_clock_tree_path``
     - 2.428
   * - midpoint of the two
     - 1.674
   * - mean of the 7,643 registers
     - 1.870

Runs
----

All at slow unless marked, wires estimated from placement, 4 threads, about 66 s a run (23 s
of it in the cluster's session). "Stale view"
is the placed top with the cluster view written before the cluster's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - stale view
     - view after the tree
   * - cluster database
     - ``skew.odb``
     - ``final.odb``
   * - trunk latency at the cluster pins
     - 2.938 to 2.947
     - 2.032 to 2.042
   * - cluster registers, mean
     - 4.813
     - 3.890
   * - top registers, mean
     - 4.777
     - 3.849
   * - difference at slow / fast
     - -0.036 / -0.251
     - -0.040 / -0.142
   * - top ``clk_core`` skew, slow / fast
     - 0.440 / 0.334
     - 0.323 / 0.267
   * - ``clk_adc``, ``clk_host`` skew
     - 0.050, 0.049
     - 0.049, 0.072
   * - worst clock slew
     - 1.344 at ``u_cluster1/clk_core``
     - 0.385

The view written before the tree gives ``clk_core`` a pin capacitance of 3.13 pF, the whole
unbuffered clock net, so each tap reads 0.9 ns slow and 1.34 ns of slew. The stage warns
when the view has no clock tree path. The view written after the tree gives 0.156 pF.

The report lines from the second run::

    Mean clk_core latency of the cluster and top registers (ns)
      corner    pins  inside  cluster     top difference
      slow     2.037   1.853    3.890   3.849     -0.040
      fast     1.039   0.951    1.989   1.848     -0.142

Changes on the way
------------------

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - after
   * - mux2_1 driving a tree root directly
     - 0.61 ns slew at ``u_clkmux_host/u_mux/X``
     - 0.17, with a buf_16 beside each mux
   * - ``clk_scan`` unbuffered for 1.2 mm to the core mux
     - 0.68 ns at ``u_clkmux_core/u_mux/A1``
     - 0.03
   * - one tree wire of 1.3 mm to both knot tables
     - 0.50 ns at ``u_dyn_table0/u_macro/A_CLK`` (limit 0.595)
     - 0.04, with a leg of buffers
   * - delay cells after the top tap, driving the leaf roots
     - 0.55 ns on the tap net
     - 0.15, with the cells ahead of the tap
   * - delay cells stacked on one site while measured
     - top 0.11 to 0.14 ns late once legalised
     - within 0.04, legalised each round
   * - incremental delay tolerance left by the tree builder
     - top mean 0.066 ns under a fresh session
     - equal, delays recalculated before each measurement
   * - cluster tree settings on the band-wide tree
     - top skew 0.488 ns
     - 0.323, buf_16 upper levels and 100 um leaf clusters

Buffers in place of delay cells did not help the fast corner: the top stayed 0.156 ns
early at fast either way, so the delay cells were kept.

Open points
-----------

* The top is 0.14 ns early against the clusters at fast. Hold on paths from the top into
  the clusters loses that much.
* ``clk_core`` reaches the cluster registers in 3.55 to 4.41 ns at slow. The upper end
  includes the accumulators' scheduled 0.5 ns. Without the schedule (cluster ``cts.odb``,
  1.50 to 1.91 ns inside) the range is 3.53 to 3.95 ns, under the 4.3 ns target.
* The cluster's routed database is measured with wires estimated from placement. Extracted
  as its views are, ``final.odb`` reads 1.689 ns mean at slow against 1.853 estimated. The
  top is estimated the same way, so the balance needs a check on the routed top.
* The sample FIFO's read pointer sits in the tree's late tail (4.08 ns against a 3.85 ns
  mean), and its path to ``u_cluster3/smp_q[7]`` fails by 0.55 ns at this stage, with
  2.27 ns of slew at the cluster pin.
* Setup reads -2.94 ns after the tree. It comes from ``scan_in[16]``, ``scan_in[17]`` and
  ``rst_core_n``, whose input delays count from the ``clk_core`` mean arrival (3.85 ns once
  the tree is built) while their paths end at ``clk_adc`` registers under
  ``set_max_delay -ignore_clock_latency``. Reset recovery from ``u_reset_core`` into the
  gated registers of ``u_dyn_interp`` misses by 0.15 ns. Hold (-0.35 ns) is at the
  measurement FIFO's data inputs and waits for the early SRAM clocks. The 62.9 ns slew on
  the ADC FIFO's ``SCE`` pins is already in the placement report.
* The stage was run by hand on copies in a scratch folder, not through make.
