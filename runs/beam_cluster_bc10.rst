Cluster runs bc-10 and bc-11
============================

Both runs start from bc-9's clock-tree database (the stages through the tree did not change)
and differ from it in four steps of the flow:

* the repair stage removes chained ``rebuffer`` cells in the cluster as it does at the top, and
  repairs those paths again by sizing (109 cells in a row of up to 36, one of which set bc-9's
  signed-off miss of -0.216 ns);
* the skew stage aims each early tap 0.25 ns ahead of its intent and makes up the rest with
  delay cells, so that the ECO can trim the offset in both directions;
* the ECO trims each scheduled offset on extracted parasitics, by resizing the delay cells
  ahead of its tap, or adding one beside a pin still more than 0.06 ns early;
* the ECO puts delay cells ahead of each clock gate whose registers sit more than 0.1 ns ahead
  of their clock's mean (the loop engine's gate, 0.24 ns ahead at bc-9).

bc-11 adds one more: the cluster's ECO hold repair may not cost setup.

Run bc-10
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - source
   * - repair
     - -0.355
     - -23.5
     - +0.025
     - flow estimate (bc-9: -0.363, -26.6)
   * - global route
     - -0.384
     - -28.7
     - +0.030
     - flow estimate, no overflow (bc-9: -0.391, -32.0)
   * - detailed route
     - -0.229
     - 
     - -0.035
     - flow extraction at the start of ECO round 1 (bc-9: -0.522)
   * - start of ECO round 2
     - -0.489
     - -64.4
     - -0.022
     - flow extraction, 561 endpoints
   * - final
     - -0.401
     - -21.2
     - +0.024
     - flow extraction of the final database

Chain removal worked: the divider path is gone from the worst paths, and the routed database
started its ECO at -0.229 ns where bc-9's started at -0.522. The ECO then lost it. Round 2's
worst path at its start:

.. code-block:: text

   1.998 ^ u_slot_seq/slot[3]$_DFF_PN0_/CLK
   3.023 v hold23909/X (sg13g2_dlygate4sd3_1)     0.629
   3.393 v hold23112/X (sg13g2_dlygate4sd2_1)     0.370
   ...
   8.953 v u_dump/g_beam[6].beam_sums[7]$_DFF_PN0_/D
   -0.489 slack (VIOLATED)

``hold23112`` comes from the repair stage; ``hold23909`` is not in the routed database and was
put there by round 1's hold repair, which the ECO ran with ``-allow_setup_violations``. The
trim and the gate balance had made some captures later (the loop engine's gated registers by
0.24 ns, one accumulator bank of lane 1 by 0.11 ns), and ``slot[3]`` drives its whole fan-out
through one net, so the hold cell on that stem delays the dump's beam sums as well. Round 2's
setup repair brought its estimate back to +0.093 ns by sizing, and its hold repair, again
allowed to cost setup, took it away: the final database read -0.401 ns. bc-10 was stopped
before its sign-off; its top (top-13) was stopped in detailed routing.

The trims themselves did what they were meant to (flow extraction, slow):

.. list-table::
   :header-rows: 1

   * - tap
     - before
     - after
     - change
   * - lane 0 accumulator banks
     - +0.585 to +0.601 ns
     - +0.506 to +0.521 ns
     - ``dlygate4sd2`` to ``dlygate4sd1`` in each
   * - lane 1 accumulator bank 3
     - +0.436 ns
     - +0.548 ns
     - a ``buf_4`` added
   * - loop engine's clock gate
     - -0.229 ns
     - +0.013 ns
     - a delay cell added and resized to ``dlygate4sd2``
   * - SRAM clocks (round 2)
     - -0.891 and -0.873 ns
     - -0.813 and -0.795 ns
     - resizes

With the gate balanced, the cluster's unscheduled registers span 1.567 to 1.984 ns at slow on
the final database (the top's tree stage's probe, flow extraction), 0.417 ns, where bc-9's
signed-off spread was 0.607 ns.

Run bc-11
---------

bc-11 is bc-10 with the cluster's ECO hold repair run without ``-allow_setup_violations``. Its
stages through detailed routing are bc-10's (same content keys); only the ECO ran again. A
copy of round 1 stopped after its hold repair showed that ``slot[3]`` now drives only the
repair stage's ``hold23112`` and one ``rebuffer`` cell, with +0.276 ns through it (estimate).

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - source
   * - start of ECO round 1
     - -0.229
     - 
     - -0.035
     - flow extraction, 22 electrical violations
   * - start of ECO round 2
     - +0.121
     - 0
     - -0.018
     - flow extraction, 9 electrical violations
   * - final
     - -0.150
     - -1.49
     - +0.019
     - flow extraction of the final database
   * - final
     - **+0.088**
     - 0
     - **+0.051**
     - sign-off, every mode and corner

Round 2's trim moved three accumulator banks of lane 1 from +0.400 to +0.432 ns back to
+0.519 to +0.536 ns, and the lane-1 NCO ring's clock gate from -0.134 to -0.040 ns; round 1's
routing had left them early again. The flow's extraction of the final database read -0.150 ns
on the dump's beam sums, and sign-off's read +0.088 ns, so the two extractions differ by about
0.24 ns on these paths.

``signoff run signoff/beam_cluster.toml --record`` gave **SIGNOFF PASS** (29 passed; not
applicable: frozen, rebuilt, levels, faults, record), with power 48.3 mW, 42,885 synthesised
cells and a die of 1.9758 mm2. The first sign-off run of bc-11, started by ``make signoff``, was
stopped once its slack check had passed and failed only on the pending row of bc-9's setup
miss (``nothing fails under the pending row beam_cluster:slack``); the row was removed and the
level run again in full, by hand, and the status file that ``make signoff`` keeps was set from
that run's exit code.
