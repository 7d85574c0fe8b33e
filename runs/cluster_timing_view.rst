Cluster timing view: clock tree path before the tree
====================================================

With the grid whole, the top placed through ``make`` at +0.045 ns (top-3). Every path out
of a cluster passed by more than 11 ns, because the cluster's output arcs came out negative
in the top's timing::

    0.000    0.000 ^ u_cluster0/clk_core (beam_cluster)
   -9.958   -9.958 v u_cluster0/meas_data[22] (beam_cluster)
    ...
   13.034   slack (MET)

The view's own arc from ``clk_core`` to ``meas_data[22]`` is 1.28 to 1.38 ns at the
smallest load. The view also gives ``clk_core`` a clock tree path of 11.547 ns (rise) and
9.445 ns (fall), and the top takes that off every output arc. The cluster is placed with an
ideal clock, so its output arcs hold no clock latency, but ``write_timing_model`` still
writes the delay of the unbuffered clock net as the clock tree path. So the paths from the
clusters to the top's registers and to ``scan_out`` were not timed at all.

Fix
---

``flow/abstract.tcl`` removes the minimum and maximum clock tree path from each corner's
view while the clock is ideal. It stops with an error if it does not find exactly those
two. A view written after the tree is built keeps them. With the corrected view on top-3's
database, ``scan_out[3]`` in functional mode missed by 0.15 ns (cluster ``scan_out`` to the
top port against the 4.0 ns cluster budget). The top-4 run repaired it.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - worst cluster output to top register (ns)
     - ``scan_out[3]`` from cluster (ns)
   * - top-3
     - +0.045
     - 0.0
     - +13.03
     - +11.40
   * - top-4
     - +0.060
     - 0.0
     - +1.96
     - +0.25

Top-4 at placement
------------------

The slow corner, ideal clocks, wires estimated from placement, 5% derate and 220 ps setup
uncertainty. The knot-difference subtract in ``u_dyn_interp`` now passes
(``rate_step[32]``, +0.064 ns, against -0.715 ns in top-1). The worst path runs from the
phase offset through the interpolator's sequential multiplier::

    1.338 ^ (sg13g2_sdfrbpq_1) u_dyn_interp/offset[18]$_DFFE_PN0P_/Q
    4.177 ^ (sg13g2_nor2_1)    u_dyn_interp/u_mult/_2006_/Y
    6.620 ^ (sg13g2_sdfrbpq_1) u_dyn_interp/u_mult/acc_sum[5]$_DFFE_PN0P_/D
    0.060   slack (MET)

Paths across the cluster boundary, against the cluster's slow view:

.. list-table::
   :header-rows: 1

   * - path
     - worst endpoint
     - slack (ns)
   * - scan input port to cluster
     - ``u_cluster3/scan_in[0]``
     - +0.26
   * - cluster ``scan_out`` to output port
     - ``scan_out[3]``
     - +0.25
   * - FIFO storage to sample pins
     - ``u_cluster3/smp_q[3]``
     - +0.83
   * - cluster output to top register
     - ``u_meas_packer/word_data[22]``
     - +1.96
   * - top register to cluster input
     - ``u_cluster0/cfg_valid``
     - +2.97

Not covered: hold, which is still -0.61 ns at the SRAM data inputs and waits for the early
SRAM clocks, paths inside the clusters (their own run, bc-4 at -0.001 ns), and flat timing
across the hierarchy.
