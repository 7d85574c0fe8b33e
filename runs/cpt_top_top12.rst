Top run top-12
==============

Run top-12 is the top of the clean-checkout ``make signoff`` (``runs/release.rst``), built on the
views of cluster run bc-9. Its flow differs from top-11's only in the ECO, which now runs in two
rounds, resizes the shift delay cells on extracted parasitics and puts a diode beside every cell
that it adds on a cluster's net (``runs/eco_rounds.rst``). Die 3,833.76 x 2,407.86 um, under
the frozen 3,870.24 x 2,430.54 um.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - source
   * - placement
     - +0.023
     - -0.581
     - flow estimate
   * - repair
     - +0.201
     - +0.027
     - flow estimate; 34 chained repair buffers removed
   * - global route
     - +0.169
     - +0.031
     - flow estimate, one gcell edge over
   * - detailed route
     - +0.112
     - +0.017
     - flow extraction at the start of ECO round 1, 0 markers
   * - after the ECO
     - +0.303
     - +0.066
     - sign-off, every mode and corner

Top-11 stood at -0.072 ns (func setup) and -0.275 ns (shift hold) with one capacitance pin
over. At top-12 setup and hold are met in both modes at every corner, every electrical limit is
met, and the clock checks pass. Routed, the ADC and host registers' shift means already lay
within 0.05 ns of the core's (3.693, 3.741 and 3.744 ns at the start of round 2), so the ECO
resized no shift delay cell. It added 24 diodes at cluster nets in round 1 and 4 in round 2.

Sign-off
--------

.. code-block:: text

   OPEN  crossings    10 of 11 items passed
           fail reset/rst_core_n: rst_core_n reaches u_cluster0.rst_n, which is no flip-flop, ...
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row cpt_top:slack: remove the row
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL cpt_top (not signed off): 26 passed; failed: slack; open: crossings, levels

The slack row was removed after the run. The reset crossing is the ``tool:`` row, and
``levels`` waits for the cluster. Power is 208.9 mW with the four clusters, and static IR drop
0.349% (VSS, beside the measurement FIFO's input buffers).

Own checks
----------

* Flat timing fails only at func slow, -0.360 ns inside ``u_cluster2`` on the cluster's divider
  path; shift setup and hold pass at both corners (hold +0.126 ns at slow, +0.020 ns at fast).
* ``clk_core`` skew is 0.802 ns at slow, from the cluster's CORDIC registers (3.632 ns) to
  ``u_dyn_interp/capture1`` (4.434 ns). Insertion delay through the hierarchy is 4.716 ns at slow
  (mean 4.154 ns) against 5.1 ns.
* The schedule misses at slow on ``u_dyn_table1`` (-0.678 ns against -0.80) and the FIFO's
  ``B_CLK`` (-0.125 ns against 0); at fast every offset passes.
* Utilisation of the band 55.6%, channels 20.0 um, TopMetal2 spacing, current density (Metal1
  21%), hold buffers (0.65%), scan shift through all 20 chains, four-state, gate reset and
  reset entry pass.
