Worst paths at placement
========================

Both levels at the slow corner (slow_1p08V_125C), ideal clocks, wires estimated from
placement, 5% derate and 220 ps setup uncertainty. The cluster meets the target; the top
misses it inside ``u_dyn_interp``.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ns)
     - setup TNS (ns)
     - worst path
   * - beam_cluster
     - +0.019
     - 0.0
     - ``smp_valid_q`` to ``g_lane[0].u_correlator/quadrature_q[13]``
   * - cpt_top
     - -0.715
     - -3.36
     - ``u_dyn_interp/beam[4]`` to ``u_dyn_interp/rate_step[32]``

Top: rate step in the dynamics interpolator
-------------------------------------------

The beam register selects the two knots, and ``rate_step`` (rate1 - rate0, 33 bits) is
formed in the same cycle. Synthesis maps the subtraction as a ripple carry, 26 NAND3
stages at about 0.2 ns each::

    0.405 v (sg13g2_sdfrbpq_2) u_dyn_interp/beam[4]$_DFFE_PN0P_/Q
    0.758 ^ (sg13g2_o21ai_1)   u_dyn_interp/_4767_/Y
    1.882 ^ (sg13g2_nand3_1)   u_dyn_interp/_6102_/Y
    ...
    5.357 v (sg13g2_nand3_1)   u_dyn_interp/_6167_/Y
    -0.715 slack (VIOLATED), endpoint u_dyn_interp/rate_step[32]

Seven endpoints fail (``rate_step[27]`` to ``[32]``). Registering the selected knot words
before the subtraction removes the selection from this path. A faster adder map in
synthesis would shorten the carry as well; the flow does not have one yet.

Top to cluster
--------------

Paths into the cluster pins are timed against the cluster's slow timing view and pass::

    u_cluster3/smp_i[2]   required 6.74  actual 5.57  slack 1.16 (MET)   FIFO storage to sample pins
    u_cluster3/smp_q[5]   required 6.96  actual 4.21  slack 2.75 (MET)   clk_core paths
    u_cluster0/rst_n      required 4.78  actual 2.38  slack 2.40 (MET)

Not covered here: paths inside the cluster are in its own run, not in the top's, and no flat
timing across the hierarchy was run. The cluster figures rest on an abstract written after
placement, so the top's figures are estimates.

Hold
----

Hold is not repaired at placement. The worst hold slack at both levels (-0.59 to -0.63 ns)
is at SRAM data inputs (``u_engine/state_din[*]`` into ``u_loopstate/u_macro``), which the
early SRAM clocks of the skew schedule are meant to cover.
