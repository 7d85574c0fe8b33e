Runs bc-15 and top-18: registers taken once a visit, and a band sized for the top's growth
=========================================================================================

Two bench failures changed the RTL: a host write that landed inside a beam's visit by the loop
engine, or inside a beam's aid in the interpolator's pass, was used half old and half new
(DUMP_SHIFT, the five gains, CHIP_RATIO and CODE_NOMINAL in the engine, KNOT_SAMPLES in the
interpolator). Commit ``7902c19`` takes each such register once, in the cycle before a visit's
first step or when the pass chooses a beam, and uses that copy. Both levels were then laid out
again from synthesis, with the top's band sized for the growth that run top-17 measured
(``a5b1520``). This record gives the new bench runs, the four flow faults that the new layout
met, and the ``make signoff`` (runs bc-15 and top-18).

The bench runs
--------------

Two runs were added to the self-checking bench (``7c373e2``, ``fd44051``, ``3b52900``):

* ``walk_shift`` writes DUMP_SHIFT back to back through nine walks, alternating two values,
  and one value a visit through a tenth. No beam is started, so a visit scaled by one value
  gives ``de = 0`` and equal IP and QP ratios. Each record must equal the model's under one of
  the values written around that walk (``walk_shift.choices``), no older than the one its
  cluster's previous beam took.
* ``walk_gains`` writes GAIN1 to GAINC of cluster 0 through twelve walks, each switching
  between (g, s) and (2g, s+1), which give the same term for every input, so that a torn read
  halves or doubles a term. It then switches KNOT_SAMPLES between 0x0000FFFF and 0x00010000
  through three passes; with knot rates between -65,536 and 0 both give the same aids and the
  torn mixes do not. It ends with one GAINC and CODE_NOMINAL burst inside a visit.

.. list-table::
   :header-rows: 1

   * - RTL
     - walk_shift
     - walk_gains
   * - before ``7902c19``
     - fails: 42 of 320 swept records fit no value
     - fails: 163 records with a wrong word and 103 wrong ``tb_phase`` values; each register
       alone also fails (GAIN1 106, GAIN2 136, GAIN3 185, GAINF 67, GAINC 316, KNOT_SAMPLES 160
       failing checks)
   * - ``7902c19`` and later
     - passes, 320 records
     - passes, 594 records and 512 ``tb_phase`` values

The runs take about 3 s and 5 s. The sweep does not put a write at every cycle of a walk or a
pass, which would take more epochs than the bench's time allows. A probe of internal signals,
run in a copy and not kept, found the writes landing at every step of a visit (DUMP_SHIFT: all
63 steps in clusters 0 and 3, 62 of 63 in clusters 1 and 2; gains in cluster 0: all 63 steps,
GAIN1 61) and at every step 0 to 46 of a beam's aid, but only at about 30% of a walk's cycles
and 27% of a pass's.

Mutants
-------

The RTL change moved the draw of mutants. At the top, 25 of 30 are caught against 26 needed
(control logic 20 of 20). Two bench changes catch two of the cluster's survivors
(``51fb088``: beam stops inside a walk in ``saturate``; ``3b52900``: the CODE_NOMINAL burst),
and the cluster passes with 28 of 30 and 19 of 20. None of the top's five survivors changes a
port value, as read from the RTL: three lost resets on flops whose D input holds the reset
value through every reset, the CORDIC's running flag, which the next start overrides, and an
earlier clear of an unstaged beam's rate, which is staged later. The top's row stands in
``signoff/pending`` as a ``tool:`` row, since the check counts a mutant that its proof leaves
undecided as a survivor.

Flow faults and fixes
---------------------

* **Early SRAM clock (cluster skew stage).** The tree put the cluster's registers at 2.137 ns
  (placement estimate), and the 16-drive chain from the clock port, 2,169 um from the history
  SRAM, reached -0.820 ns against the aim of -1.05 ns that leaves the trim its reserve. The
  stage stopped: ``no tree net switches early enough for u_history/u_macro/A_CLK``. It now
  keeps the earliest chain when it lands ahead of the -0.80 ns intent (``5bfb92a``): -0.824 and
  -0.842 ns for the two SRAMs, with no reserve left.
* **Channel strap (top grid).** With clusters 946.56 um wide the band's TopMetal1 straps took
  2890.88 to 2902.88 um of channel 3, and the VSS channel strap had no place (``no place for
  the VSS channel strap in channel 3``): its band strap stood 1.12 um from the cluster outline,
  inside the 2 um clearance. A strap on a band strap of its own net now needs only stay inside
  the channel; the cluster's TopMetal1 obstruction stops 2.7 and 3.7 um inside its edges
  (``ada9a81``). This was found by a trial of the top's floorplan to placement on bc-15's
  routed cluster, run while the cluster's ECO ran.
* **Capacitance left by the ECO (cluster).** Sign-off's electrical check failed on one pin,
  ``u_loopstate/u_macro/A_DOUT[26]`` at 112.1 fF against 64 fF at slow, which the three ECO
  rounds left as it was: their ``repair_design`` sizes against wire load models (EST-0027),
  not the extracted wires. A new stage after the ECO (``54638e9``, ``flow/eco_patch.tcl``)
  buffers each driver over its capacitance limit on the extracted database and reroutes as a
  round does.
* **Synthesis key.** The synthesis key hashed the whole design file, so the two new bench runs
  would have rebuilt both levels. The make below ran with copies of ``a5b1520``'s design files
  named on its command line (their content differs only in the bench list, and sign-off read
  main's); ``0751f47`` then left the bench list out of the key.

The make signoff
----------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran at eight threads in a new build folder (the
machine had been replaced, so every stage was built), in a clone of the repository:

* At ``a5b1520`` (2026-12-27, 02:03 UTC) it synthesised both levels and built the cluster to
  its skew stage, which stopped (above).
* At ``5bfb92a`` (02:36) it built the cluster from its skew stage through the ECO (run bc-15).
  The top's grid fix ``ada9a81`` was picked into the clone before any top stage ran, and once
  the ECO's stamp was written the make was stopped and begun again, so that every key was
  computed afresh. It then built the cluster's views, signed the cluster off while it built the
  top to global route, and was stopped when the cluster failed on capacitance.
* At ``54638e9`` (05:00) it ran the new patch stage on the cluster's ECO database, built the
  cluster's views again, signed the cluster off, and built, signed and checked the top from its
  floorplan (run top-18).

From ``5bfb92a`` on, the make ran with copies of ``a5b1520``'s design files named on its
command line, so that the stamps built before the bench runs were added kept their keys; those
files differ from main's only in the bench list. Sign-off reads the design files from the
clone, which held main's from ``087dbb4`` on, with the twelve bench runs and the pending rows.

A trial placed the top on bc-15's routed cluster, in a folder of its own at four threads,
while the cluster's ECO ran: floorplan 3,866.40 x 2,426.76 um, placement -0.261 ns on one
unbuffered scan output of ``u_cluster3`` (repaired later in the flow), tree and skew stage as
planned. Its grid stage found the channel strap fault.

Cluster run bc-15
~~~~~~~~~~~~~~~~~

The cluster synthesised to 781,842 um2 with scan twins (40,066 cells; bc-14 767,591), and its
die grew to 946.56 x 2,120.58 um, within the frozen 947.52 x 2,131.92 um. Flow figures by stage
are in ``runs/runs.csv``. The ECO's rounds started at -0.296, -0.356 and +0.155 ns (flow
extraction); round 2 mended 22 endpoints on ``g_lane[0].u_correlator/quadrature_q[10]`` by
resizing two cells, and round 3 found nothing to trim. Every round's route ended with no
marker.

The first sign-off of the ECO's database failed electrical only:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 282 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_loopstate/u_macro/A_DOUT[26] 112.1 fF (at most 64)

The patch stage then put ``patch_buffer`` (an eight-drive buffer, 26.9 um from the pin once
legalised) on that net and rerouted with no marker. Sign-off of the patched database:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 198 s
   FAIL  slack        37 of 39 items passed, 200 s
           fail hold/func/fast_1p32V_m40C: -0.000174 ns (at least 0), u_engine/u_record/meas_data[21]$_DFFE_PN0P_/Q to u_engine/code_phase[4]$_DFFE_PN0P_/SCD; 1 of 15630 endpoints miss, by 0.000174 ns in all
   SIGNOFF FAIL beam_cluster (not signed off): 27 passed; failed: slack

That scan hop read +0.009 ns at the start of the ECO's round 3 (flow extraction), where round 2's
hold repair had stopped short of its margin (RSZ-0064). The patch stage reroutes every net, and
the path lost the rest. The pending row for it was added after this run had started.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.119 / +0.162
     - +1.743 / +0.063
     - +2.216 / **-0.000174**
   * - shift
     - +5.361 / +0.163
     - +7.806 / +0.063
     - +9.196 / **-0.000182**

Other figures of the same run: 40,057 logic cells and 54,623 placed, 962,490 um2 of cells
(1.23 times the synthesised area), power 49.1 mW, IR drop 0.035%, mutants 28 of 30 and 19 of
20 in control logic, bench 15 of 15 through the top's bench, gatesim 24 of 24, DRC and LVS
clean.

**Mending the hold miss.** ``flow/eco_patch.tcl`` on main also puts a delay cell
(``sg13g2_dlygate4sd1_1``) ahead of each endpoint under 0.02 ns of hold at fast whose setup has
0.5 ns or more. On a copy of bc-15's ECO database, at four threads, it found the one endpoint
(``code_phase[4]`` SCD, hold +0.009 ns, setup +6.095 ns) besides the SRAM pin, and detailed
routing and antenna repair ended with no marker. That session was stopped before it wrote its
database, so no sign-off was run on it, and no make has run the stage in this form (``e596f24``).

Top run top-18
~~~~~~~~~~~~~~

The top synthesised to 243,876 um2 (14,150 cells; top-17 239,009). Its band was sized for a
growth of 1.34, and the die came out at 3,866.40 x 2,426.76 um, within the frozen 3,870.24 x
2,430.54 um. Placement with virtual repair met +0.040 ns, the tree fed 23 registers apart from
their leaf, the shift hold repair left +0.095 ns, and global route read +0.117 ns with hold
+0.031 ns and no overflow (flow estimates). The ECO's rounds started at +0.072, +0.258 and
+0.232 ns (flow extraction); round 3 trimmed the FIFO's write clock from -0.738 to -0.816 ns.
The patch stage found no driver over its capacitance limit and kept the ECO's database.

``signoff run signoff/cpt_top.toml -j 6 --record`` gave **SIGNOFF OPEN** (26 passed; open:
mutants and crossings on their ``tool:`` rows, and levels, which reads the cluster's FAIL).
The crossings row was tried again with ``signoff`` 1.6d and is unchanged:

.. code-block:: text

   OPEN  crossings    10 of 11 items passed, 82 s
           fail reset/rst_core_n: rst_core_n reaches u_cluster0.rst_n, which is no flip-flop, ...
   SIGNOFF OPEN cpt_top (not signed off): 26 passed; open: mutants, crossings, levels

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.282 / +0.210
     - +1.628 / +0.121
     - +2.061 / +0.053
   * - shift
     - +4.116 / +0.210
     - +8.500 / +0.121
     - +10.922 / +0.053

Against top-17, setup rose from +0.094 to +0.282 ns and shift hold from +0.011 to +0.053 ns.
Other figures: 14,129 logic cells of its own and 20,514 placed (174,357 logic with the four
clusters), 322,836 um2 of cells (1.32 times the synthesised area), power 212.0 mW with the four
clusters, IR drop 0.304%, DRC and LVS clean.

Own checks
~~~~~~~~~~

The make's own checks ran on the same layouts with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - beam_cluster (bc-15)
     - cpt_top (top-18)
   * - flat timing
     -
     - func +0.119 / +0.162 ns at slow, +2.019 / +0.011 ns at fast; shift +4.116 / +0.163 and
       +10.924 / +0.011 ns (setup / hold)
   * - insertion delay
     - 2.650 ns at slow (mean 2.152), limit 2.7
     - 4.646 ns at slow through the hierarchy (mean 4.134), limit 5.1
   * - clk_core skew
     - 0.407 ns at slow, 0.186 ns at fast
     - 0.597 ns at slow, 0.268 ns at fast, limit 0.6
   * - skew schedule
     - pass at both corners: banks +0.509 ns, SRAMs -0.805 and -0.828 ns
     - pass: tables -0.831 and -0.833 ns, FIFO write clock -0.865 ns, ``B_CLK`` -0.018 ns
   * - hold buffers
     - 1.83%
     - 1.75%
   * - utilisation
     - **56.0% (56.02), fails**: 962,490 um2 of cells and 143,670 um2 of macros over
       1,974,753 um2
     - 55.5% of the band, 3,846.24 x 283.50 um
   * - channels, TopMetal2 spacing, current density
     - Metal1 rail 15% of its limit
     - channels 20.00 um; TopMetal2 passes; Metal1 rail 17%

The cluster's cells grew 1.231 times from synthesis against the 1.23 that sized its core, so
the core came out 0.015 points over the check's 56.0%. The top's band, sized for 1.34, grew by
1.32 and passes. The cluster's utilisation is in ``signoff/pending``.

Not run on these layouts: the views and their read-back, the release bars, and the kit's
stricter antenna deck (started on the cluster's GDS and not finished within the session).
