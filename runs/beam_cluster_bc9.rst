Cluster run bc-9
================

Run bc-9 is the cluster of the clean-checkout ``make signoff`` at commit ``a9a458f``
(``build/`` empty at the start, eight threads). Its stages through detailed routing ran at
``c50605d`` and its ECO at ``f1003f8``; no later commit changes a script that those stages read.
Against bc-8 it brings:

* the core sized for the 23% growth measured at bc-8 (die 938.40 x 2,105.46 um, was 926.40 x
  2,075.22);
* chains that end on no synchroniser's first stage, the reset synchroniser included;
* the ECO in two rounds with no one-drive buffer or inverter in its repair
  (``runs/eco_rounds.rst``).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - source
   * - placement
     - +0.060
     - 0
     - -0.582
     - flow estimate
   * - repair
     - -0.363
     - -26.6
     - +0.027
     - flow estimate
   * - global route
     - -0.391
     - -32.0
     - +0.025
     - flow estimate, no overflow
   * - detailed route
     - -0.522
     - -8.7
     - -0.039
     - flow extraction at the start of ECO round 1, 0 markers
   * - after ECO round 1
     - -0.341
     - -1.9
     - +0.027
     - flow extraction at the start of round 2
   * - after ECO round 2
     - -0.216
     - -0.57
     - +0.057
     - sign-off, slow; 3 of 15,317 endpoints

At bc-8 the cluster signed off at -0.866 ns on 60 endpoints, with one capacitance pin over
and crossings failing. At bc-9 every electrical limit is met, every port is buffered, and the
crossings check passes. Its two FAIL lines are pending rows that nothing failed under any more,
which were removed after the run.

What is left
------------

The three failing endpoints are ``quotient`` bits of the loop engine's divider. The path runs
through 36 one-drive ``rebuffer`` cells in a row, about 4 ns, before the last XOR:

.. code-block:: text

   3.8667 ^ u_engine/u_divide/_1051_/Y (sg13g2_o21ai_1)
   4.0493 ^ u_engine/u_divide/rebuffer23087/X (sg13g2_buf_1)
   ...
   7.9432 ^ u_engine/u_divide/rebuffer23051/X (sg13g2_buf_1)
   8.4086 ^ u_engine/u_divide/_1131_/X (sg13g2_xor2_1)
   -0.2164   slack (VIOLATED)

The repair stage's setup repair strings such chains, and the stage removes them and repairs
again by sizing alone, but only at the top (``remove_chains`` in ``flow/repair.tcl``). The
cluster keeps them, although the stage's comment says the step would join the cluster's next
rebuild. Enabling it for the cluster is the fix, and it needs a rebuild of both levels from the
cluster's repair stage.

A third ECO round that removes the chains on bc-9's final database (bc-9-chain, 109 chained
buffers found) stopped in ``remove_buffers`` inside the incremental global route:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So the chains must go before routing, at the repair stage.

At global route
~~~~~~~~~~~~~~~

The repair stage was run again from bc-9's clock-tree database with the chain removal enabled
for the cluster (trial bc-9-chains, a copy of the flow outside the repository). It removed 109
chained repair buffers and repaired again by sizing. At global route the worst path is the same
as bc-9's, from ``u_slot_seq/slot[3]`` to the dump's ``beam_overflow`` registers, at -0.391 ns,
and TNS moved from -32.0 to -30.4 ns; bc-9's worst-path report held 70 rebuffer cells and the
trial's none. The trial was not routed, so its effect on the divider path after the ECO is not
known. The change is not committed, because no routed run stands behind it.
