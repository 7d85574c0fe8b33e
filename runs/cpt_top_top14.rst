Top run top-14
==============

Run top-14 is the top built on cluster run bc-11's views, in the ``make signoff`` that started
at commit ``f27be19`` (``runs/release.rst`` has how that run went). Top run top-13, on bc-10's
views, was stopped in detailed routing when bc-10 was given up. Against top-12 it brings:

* the top's taps balanced against the cluster's unscheduled registers. The tree stage's
  probe of bc-11's routed cluster gave a mean of 1.815 ns at slow over 6,195 unscheduled
  registers (1.568 to 1.992 ns); with the accumulator banks counted it would have read about
  0.1 ns later, as at bc-9 (1.854 against 1.753 ns);
* early taps 0.25 ns ahead, made up with delay cells, and the ECO's schedule trim and clock
  gate balance, as in the cluster (``runs/beam_cluster_bc10.rst``).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - source
   * - tree
     - 
     - 
     - top registers at a mean of 4.327 ns at slow against 4.334 ns for the clusters' unscheduled
       registers (pin 2.519 plus 1.815); top registers 4.235 to 4.598 ns
   * - skew
     - 
     - 
     - tables -0.872 and -0.834 ns, FIFO write clock -0.786 ns, ``B_CLK`` -0.070 ns (estimates)
   * - repair
     - +0.233
     - +0.023
     - flow estimate; 81 chained repair buffers removed
   * - global route
     - +0.207
     - +0.031
     - flow estimate
   * - start of ECO round 1
     - +0.275
     - -0.110
     - flow extraction, 49 electrical violations
   * - start of ECO round 2
     - +0.208
     - +0.021
     - flow extraction, 67 electrical violations
   * - final
     - +0.249
     - +0.023
     - flow extraction of the final database

The ECO's schedule trim in round 1 resized ``u_dyn_table0``'s delay cell from
``dlygate4sd1`` to ``dlygate4sd2`` (-0.912 to -0.834 ns), the FIFO write clock's from
``dlygate4sd2`` to ``dlygate4sd1`` (-0.694 to -0.773 ns), and put a ``buf_2`` beside ``B_CLK``
(-0.112 to -0.021 ns); ``u_dyn_table1`` stood at -0.791 ns and was left. Round 2 changed
nothing. No clock gate of the top was more than 0.1 ns early.
