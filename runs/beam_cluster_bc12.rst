Cluster run bc-12
=================

bc-12 is the cluster of the clean-checkout ``make -j2 signoff SIGNOFF_FLAGS=--record`` of
2026-12-26 (eight threads, ``build/`` empty). Its stages through detailed routing have bc-11's
content keys and gave bc-11's figures again (setup -0.229 ns and hold -0.035 ns by the flow's
extraction at the start of ECO round 1, 22 electrical violations). It differs from bc-11 in
three places:

* the ECO's slew and setup repair uses no buffer or inverter of less than four drives, and no
  delay cell (``flow/eco.tcl``, REPAIR);
* the abstract gives each pin its antenna gate or diffusion area (``flow/abstract.tcl``,
  ANTENNA VALUES);
* sign-off and every timing measurement read the kit's cell Liberty (``libs.ref``, revision
  0.1.4), not the copy in OpenROAD-flow-scripts' platform (revision 0.1.3), which sign-off read
  by default until bc-11.

Why the ECO's repair changed
----------------------------

bc-11 signed off at +0.088 ns, but the flow's extraction of its final database read -0.150 ns on
``u_slot_seq/slot[3]`` to ``u_dump/g_beam[6].beam_sums[148]``, and flat timing through the top
read -0.147 ns on the same path. Two causes were found, both by reading the paths in OpenROAD:

* **Library.** Timed with sign-off's parasitics of bc-11, the path read -0.150 ns with the kit's
  Liberty and +0.088 ns with the platform's copy, the figure sign-off gave. The difference is the
  cell library, not the parasitics. ``signoff run --only timing`` with the kit's Liberty named in
  ``[[corner]]`` gave the cluster setup -0.150 ns (27 of 15,317 endpoints, TNS -1.49 ns) and hold
  +0.015 ns, and top-14 setup +0.249 ns and hold +0.007 ns. Flow, own checks, views and sign-off
  now all read the kit's Liberty.
* **Round 2's fan-out buffer.** In bc-11's ``eco1.odb`` the path had +0.421 ns. Round 2's
  ``repair_design`` mended a fan-out of nine, made by round 1's hold buffers, with a two-drive
  buffer (``g_lane[1].u_correlator/fanout24027``) that drove 205 fF once routed, 0.55 ns at a
  slew of 0.653 ns. The repair sees a new net without wires (EST-0027), so it cannot judge the
  load. The ECO's repair now uses no buffer or inverter of less than four drives.

First try: delay cells as fan-out buffers
-----------------------------------------

With ``sg13g2_buf_2`` barred as well as ``sg13g2_buf_1``, round 1's ``repair_design`` took
``sg13g2_dlygate4sd3_1`` for its fan-out buffers (``fanout23897`` to ``fanout23900``, on the
reset synchroniser's and the slot sequencer's stems), each 1.2 ns at slow. Round 2 started at
setup -1.009 ns (TNS -113.2 ns, flow extraction) with 27 electrical violations, on
``u_slot_seq/slot[1]`` to ``g_lane[1].u_nco_ring/split_freq[25]`` through three of those cells.
The run was stopped in round 2. The ECO now bars the three delay cells from the slew and setup
repair and frees them again for the hold repair, which is meant to add delay.

Second try
----------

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
   * - end of round 1's repair
     - +0.116
     - 0
     - +0.031
     - the repair's own figures (new nets without wires); 15 buffers, 20 cells resized, 115 hold
       buffers
   * - start of ECO round 2
     - +0.174
     - 0
     - -0.019
     - flow extraction, 8 electrical violations
   * - final
     - +0.147
     - 0
     - +0.014
     - flow extraction of the final database (kit's Liberty), worst path ``u_slot_seq/slot[2]``
       to ``u_dump/g_beam[1].beam_sums[127]``

Sign-off
--------

``signoff run signoff/beam_cluster.toml -j 6 --record``, started by ``make signoff``, gave
**SIGNOFF PASS** (28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record) with
the kit's Liberty at every corner. The worst slack of each mode and corner, from its reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.147
     - +0.117
   * - func
     - typ
     - +1.865
     - +0.038
   * - func
     - fast
     - +2.279
     - +0.010
   * - shift
     - slow
     - +5.640
     - +0.117
   * - shift
     - typ
     - +7.958
     - +0.038
   * - shift
     - fast
     - +9.283
     - +0.010

The flow's extraction of the final database and sign-off's now give the same setup slack
(+0.147 ns); at bc-11 they were 0.238 ns apart, which was the library. Hold is thinner than at
bc-11 (+0.010 ns against +0.051 ns, at fast, from ``u_engine/u_regs/seed_flat[73]`` to
``g_lane[1].u_correlator/g_bank[1].stored[52]``). Round 2's hold repair ended at +0.031 ns by
its own figures, the flow's extraction of the final database read +0.014 ns, and sign-off
+0.010 ns. Power 48.9 mW, 941,225 um2 of cells,
53,470 placed cells.

Own checks
----------

On the same layout with sign-off's parasitics: insertion delay 2.689 ns at slow (mean 2.176 ns,
limit 2.7 ns), at ``g_lane[1].u_correlator/g_bank[1].stored[95]``; clk_core skew 0.408 ns at
slow and 0.207 ns at fast over the unscheduled registers; hold buffers 1.66% of cell area;
utilisation 55.8%; scan shift through 4 chains passes. The skew schedule misses at slow:

.. code-block:: text

   SKEW SCHEDULE FAIL: g_lane*.u_correlator/g_bank*.stored*/CLK has 43 of 1448 pins more than
   0.1 ns from 0.500 ns (g_lane[1].u_correlator/g_bank[1].stored[95]$_DFF_PN0_/CLK at 0.609 ns)
   (slow_1p08V_125C)
   SKEW SCHEDULE PASS: 3 offsets within 0.1 ns of intent (fast_1p32V_m40C, ...)

Each bank's 181 pins, at slow, against what the ECO's trim measured for the bank in round 2
(flow extraction, before the round's hold repair and routing):

.. list-table::
   :header-rows: 1

   * - bank
     - trim's last figure (ns)
     - final least, mean, most (ns)
     - pins beyond 0.1 ns
   * - lane 0, bank 0
     - 0.476
     - 0.441, 0.461, 0.476
     - 0
   * - lane 0, bank 1
     - 0.482
     - 0.436, 0.472, 0.522
     - 0
   * - lane 0, bank 2
     - 0.475
     - 0.440, 0.459, 0.474
     - 0
   * - lane 0, bank 3
     - 0.463
     - 0.417, 0.445, 0.498
     - 0
   * - lane 1, bank 0
     - 0.524 (resized: ``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``, from 0.404)
     - 0.538, 0.557, 0.587
     - 0
   * - lane 1, bank 1
     - 0.540 (a new ``sg13g2_buf_4`` beside the gate, from 0.436)
     - 0.561, 0.583, 0.609
     - 16
   * - lane 1, bank 2
     - 0.529 (resized: ``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``, from 0.418)
     - 0.550, 0.572, 0.609
     - 26
   * - lane 1, bank 3
     - 0.534
     - 0.514, 0.541, 0.571
     - 0

The untouched banks moved by -0.02 to +0.01 ns from the trim's figure to the final one; the three
that the trim changed moved by +0.03 to +0.04 ns. The trim measures a new cell on a net that has
no wires yet, and a resized cell on its old wires, so it reads those banks early; and it stops
within 0.04 ns of the intent, so a bank can end at +0.54 ns with pins 0.07 ns beyond its mean.
Fixes, not run yet: trim once more after the last detailed route, on the routed and extracted
database, by resizing only within one footprint (``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1`` are all 3.84 um wide), and narrow the stop window. The miss stands in
``signoff/pending``.

Trial of a trim after routing (bc-12-trim)
------------------------------------------

To try the fix before it goes into the flow, a copy of ``flow/eco.tcl`` outside the repository
was run as a third round on a copy of bc-12's ``final.odb``, at six threads, with three
changes: the trim resizes only among ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1`` (one footprint) and adds no cell, it stops within 0.02 ns of the
intent, and the slew, setup and hold repairs are left out. Detailed placement, the reroute
and the fill are those of the ECO. The round took 25 minutes.

Its extraction at the start read every bank's mean as the own check had read it from sign-off's
parasitics (0.461 to 0.583 ns, the same to the picosecond). The trim resized the delay cell
ahead of lane 1's bank 1 (``skew_delay_821148``) and bank 2 (``skew_delay_921149``) from
``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd1_1``: 0.583 to 0.503 ns and 0.572 to 0.492 ns
by its own measure. A second OpenROAD run on the result, with the same extraction and no change,
read:

.. list-table::
   :header-rows: 1

   * - point
     - lane 1, bank 1 (ns)
     - lane 1, bank 2 (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - bc-12 final
     - 0.583
     - 0.572
     - +0.147
     - +0.014
   * - after the trial round
     - 0.502
     - 0.488
     - +0.188
     - +0.015

The other banks moved by 0.005 ns at most, and the detailed route ended with no marker. So a
trim on the routed database, within one footprint, lands where it measures. The trial
measured bank means only, with the flow's extraction; the per-pin check and sign-off did not
run on it, and the trial's database is not the project's: the fix has to go into the flow and
be built again. Moving the trim into a round of its own changes the ECO stage, so the cluster's
ECO, its sign-off and the whole top would be built again (about two and a half hours); that
was not done for this run.
