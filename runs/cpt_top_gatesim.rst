Top gate-level runs from random starts (top-9)
==============================================

Sign-off's gate-level check failed on both top netlists of top-9, with the clusters simulated as
RTL. Only the runs from some random starts failed. The runs from all ones, and from seed 2,
passed:

.. code-block:: text

   FAIL  gatesim      1 of 20 items passed
           fail synth/test=workload: fails from seed1, seed3: BENCH FAIL at 81626.3 ns: block 0
           beam 25 word 1 is e0010000, expected 0baf0000

The failing records were those of beams 16 to 31, which take their knots from the second
dynamics table, so the table and its wrapper were suspected first. They are not the cause.

Diagnosis
---------

We traced the ports of both knot tables (``men``, ``wen``, ``ren``, address and write data) and
every aid word that the interpolator sends, in an RTL run from a zero start and in the failing
seed-1 run on the top-9 synthesised netlist. Up to the point where the failing run stopped, 244
table accesses and the 24 aid words of the first pass, both runs were the same. The beams had the right aids and still gave wrong records.
The wrong words were saturated prompt sums (word 3 ``7fff8000`` or ``80008000`` against
``05e501bb``), with ``m`` and ``pe`` following from them.

The RTL fails in the same way. We built the bench from the RTL with sign-off's Verilator options
and ran it with random initial values (``+verilator+rand+reset+2``), as the gate-level check
does. The workload failed from 16 of 24 seeds, in all four clusters. The failing beams always
came in whole clusters. A probe of each cluster's reset synchroniser (``u_reset_sync.stage2_n``)
at time zero gave the pattern:

.. list-table::
   :header-rows: 1

   * - power-up value of the cluster's synchroniser
     - cluster starts (24 seeds x 4)
     - clusters with failing records
   * - low
     - 56
     - 26
   * - high
     - 40
     - 0

The cause is in the RTL's simulation, not in its logic. Every flop behind a clock gate is written
as ``always_ff @(posedge gclk or negedge rst_n)``. When the synchroniser powers up low, the
cluster's ``rst_n`` is low from time zero and never falls. The gates were shut for as long as the
reset was held (``enable`` was ``busy``, ``slot[k]``, ``step`` and so on), so those flops saw
neither a clock edge nor a reset edge, and kept their random power-up values into the first
epochs: correlator sums, NCO words, dump registers and loop-engine registers. In silicon, and in
sign-off's netlist simulation, which gives every flop a power-on evaluation, the reset is a level
and clears them. The top's own flops were netlist flops and were cleared, which is why only the
clusters went wrong. The RTL bench passed because it starts every variable at zero, the reset
value of every such flop.

Beams 16 to 31 failed in top-9 only because seeds 1 and 3 left the synchronisers of clusters 2
and 3 low in that build. In our RTL build, seed 1 hit cluster 1 alone.

Fix
---

Every clock gate is held open while its domain's reset is asserted: ``| ~rst_n`` is added to the
enable of the correlator bank gates, the three NCO ring gates, the dump gates, the loop engine's
gate and the interpolator's datapath gate. The flops behind them then take their reset on the
clock edges of the reset period, whatever the synchroniser's power-up value. The term on one
group alone (the engine, the NCO ring, the correlator banks or the dump registers) left the
failures of all 24 seeds unchanged, so every group holds state that reaches a record.

The change touches modules of the hardened cluster (``correlator_lane``, ``nco_ring``,
``cluster_dump``, ``cluster_engine``). The gates open only in reset, so no register's next state
changes outside reset, and the layouts need no rebuild for function. Run gs-1 is the working
tree with the fix, with the top resynthesised. Sign-off proved the routed top-9 netlist equal to
the gs-1 synthesised netlist, and the routed bc-7 cluster equal to the changed RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 9 s          (cpt_top, top-9 routed against gs-1 synthesised)
   PASS  rtl          6 of 6 items passed, 52 s         (beam_cluster, bc-7 routed against the RTL)

The silicon of bc-7 and top-9 is correct as it stands, since its resets are levels. The term
reaches the layouts at their next synthesis.

Check
-----

``make gate-reset`` elaborates both levels' RTL with every reset synchroniser's output tied low,
and each kit clock gate's GATE pin must reduce to a constant 1. It takes about 20 s and needs no
simulation. ``make gate-reset-fails`` applies a patch from the test cases that takes the term out
of the dump gates, and the check must name those 32 gates:

.. code-block:: text

   GATE-RESET shut in reset: \u_cluster3.u_dump.g_beam[6].u_dump_gate.u_gate 1'0
   ...
   GATE-RESET FAIL: 32 of 117 clock gates are shut in reset

On the RTL of top-9 it reports all 117 gates shut.

Before and after
----------------

The gate-level runs of gs-1 used its synthesised top netlist and the routed netlist of top-9.

.. list-table::
   :header-rows: 1

   * - check
     - top-9
     - gs-1 (after the fix)
   * - gate-level, synthesised top netlist (10 tests x 4 starts)
     - 22 of 40 runs pass
     - 40 of 40 pass (resynthesised, 6 min 49 s with -j 2 for both netlists)
   * - gate-level, routed top netlist of top-9
     - 18 of 40 runs pass
     - 36 of 40 pass, ``reset_sweep`` fails (below)
   * - RTL bench from random starts, ``workload`` and ``reset_core``, 24 seeds each
     - 16 and 16 seeds fail
     - 0 and 0 fail
   * - ``make gate-reset``
     - 117 of 117 gates shut in reset
     - 117 open, 18 s
   * - sign-off bench and equivalence (``--only bench,equiv``)
     - pass
     - pass, 1 min 1 s with -j 2

Open and not checked
--------------------

* ``reset_sweep`` fails on the routed netlist from every start, all ones included, before and
  after the fix: ``BENCH FAIL at 337.0 ns: scan_out is 10000 in shift mode``. The bench expects
  ``scan_out`` to stay 0 in shift mode because the RTL has no chains, but the routed netlist has
  the top's chains stitched, and chain 16 shifts out a 1 while the flops are held in reset. This
  is a separate fault of the bench's shift test against a scan-inserted netlist, and it is not
  fixed here.
* The routed top was not rebuilt, so the routed netlist in the table is top-9's, with the fixed
  cluster RTL around it.
* The cluster's own bench and gate-level runs, the top's RTL check, coverage, mutants and the
  four-state run were not rerun after the change.
