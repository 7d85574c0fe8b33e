Runs bc-16 and top-19: the cluster on its full frozen outline, and patch rounds that judge every reroute
=========================================================================================================

Runs bc-15 and top-18 laid out the RTL of ``7902c19`` (registers taken once a visit) and left
the cluster with two misses: hold at fast short by 0.0002 ns on one scan hop, which the patch
stage's reroute of every net had caused, and a core at 56.02% utilisation, since its cells grew
1.231 times from synthesis against the 1.23 that sized it. This record gives the flow changes
that mend both causes and the ``make signoff`` that built both levels from an empty build folder
with them (runs bc-16 and top-19). The RTL is unchanged.

Flow changes
------------

* **Patch rounds** (``bf918ae``, ``6161fe5``). The patch stage after the ECO now runs up to
  three rounds, each in a session of its own. A round extracts the layout, mends what it finds
  and reroutes every net, and the next round judges that reroute afresh. A round that finds
  nothing copies its database. What a round mends:

  - a driver over its capacitance limit gets an eight-drive buffer;
  - an endpoint under 0.02 ns of hold at fast after the ECO, or under 0.01 ns after a reroute
    here, gets a delay cell in front of it when its setup has 0.5 ns or more;
  - a delay cell on the worst path of an endpoint under 0.05 ns of setup takes the fastest
    delay cell that keeps 0.03 ns of hold at fast on every path through it.

  A final session writes the final database from the last round and then fails if setup is
  negative, hold is under 0.01 ns or a driver is over its capacitance limit, all at flow
  extraction. The 0.01 ns floor allows for the flow's extraction, which read bc-15's scan hop
  at +0.0067 ns where sign-off read -0.0002 ns.
* **Cluster outline** (``bf918ae``, ``c379e93``). The cluster's core is sized for 1.238 times its
  synthesised cell area, which gives 560 rows at the frozen width: 938.88 x 2,116.80 um, the
  frozen outline of 947.52 x 2,131.92 um. The floorplan now bounds each side by the frozen
  outline, not only the area. The top's core margin fell from 10 to 7 um (three rows to two),
  so its band keeps 283.5 um over the taller clusters within the top's frozen height.

The closing check, seen failing
-------------------------------

Before the make, the final session of the new stage was run on bc-15's patched database (the
layout that sign-off failed on hold):

.. code-block:: text

   patch round final on patch3.odb: setup 0.1190 ns, hold 0.0067 ns
   u_engine/code_phase[4]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.89    0.90    0.01 (MET)
   Error: eco_patch.tcl, 79 patch: the final database misses hold 0.0067 ns

The three rounds on a copy of bc-15's ECO database, at four threads, buffered ``A_DOUT[26]``
and put a delay cell ahead of that scan input in round 1 (hold +0.0093 ns before), and rounds 2
and 3 found nothing: hold +0.0228 ns and setup +0.146 ns at flow extraction. No sign-off was
run on that copy.

The make signoff
----------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran at eight threads in a clone of the repository
with an empty build folder:

* At ``bf918ae`` (2026-12-27, 08:36 UTC) it synthesised both levels and built the cluster to
  global route. Its repair stage read 958,524 um2 of cells, 2,687 um2 more than bc-15's, which on
  bc-15's growth after repair would have put the 558-row core of that commit at 56.0%. The make
  was stopped.
* At ``c379e93`` (08:53) it built the cluster from its floorplan through the ECO and stopped at
  the patch stage's closing check: setup -0.093 ns at slow on
  ``u_dump/g_beam[4].beam_sums[149]``. The path from ``g_lane[1].u_correlator/chip[4]`` runs
  through ``hold24984``, a 0.71 ns ``dlygate4sd3`` that hold repair had put on the stem for one
  scan hop (``g_bank[1].stored[102]`` SCD, +0.187 ns of hold through it). The ECO's round 2 had
  read -0.046 ns there and mended it by swapping pins on wire-load estimates (+0.082 ns), and its
  reroute ended at -0.093 ns. Six endpoints under 0.08 ns all ran through that cell.
* At ``6161fe5`` (10:47) it ran the patch stage again from the ECO's database, built the
  cluster's views, signed the cluster off while it built the top, and built and signed off the
  top (run top-19).

The cluster's sign-off in the make failed only on its pending row for the old hold miss, under
which nothing failed any more. The row was removed (``5e2d654``, with the utilisation row and
the top's levels row), and the cluster was signed off again, whole, with the same command, before
the top's sign-off began. The make's own checks ran after both.

Cluster run bc-16
~~~~~~~~~~~~~~~~~

The cluster synthesised to 781,842 um2 with scan twins (40,066 cells), as at bc-15, and its die
is 947.52 x 2,131.92 um. Flow figures by stage are in ``runs/runs.csv``. The skew stage put both
SRAM clocks at -0.810 ns against -0.80 at slow (placement estimate). The ECO's rounds started at
-0.316, -0.046 and -0.093 ns of setup (flow extraction), round 1 added 97 hold buffers and round
2 added 17, and round 3 found nothing to trim. The patch stage's round 1 found no driver over its
capacitance limit and no endpoint under 0.02 ns of hold, and trimmed the one delay cell:

.. code-block:: text

   patch round 1 on eco3.odb: setup -0.0926 ns, hold 0.0242 ns
   patch: g_lane[1].u_correlator/hold24984 on a setup path, sg13g2_dlygate4sd3_1 kept as sg13g2_dlygate4sd2_1
   patch round 2 on patch1.odb: setup 0.2332 ns, hold 0.0205 ns
   patch round 3 on patch2.odb: setup 0.2332 ns, hold 0.0205 ns
   patch round final on patch3.odb: setup 0.2332 ns, hold 0.0205 ns

In a trial on the same database, ``dlygate4sd1`` left that scan hop +0.029 ns of hold and a
two-drive buffer -0.022 ns, so the stage took ``dlygate4sd2`` (+0.070 ns of hold, +0.228 ns of
setup on the path).

``signoff run signoff/beam_cluster.toml -j 6 --record``:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 172 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row beam_cluster:slack:hold/*/fast_1p32V_m40C: remove the row
   SIGNOFF FAIL beam_cluster (not signed off): 27 passed; failed: slack

and with the row removed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 239 s
   SIGNOFF PASS beam_cluster: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.233 / +0.141
     - +1.539 / +0.069
     - +2.106 / +0.0145
   * - shift
     - +5.290 / +0.141
     - +7.739 / +0.069
     - +9.137 / +0.0145

The worst hold at fast is a scan hop into ``u_engine/visit_gain2[6]``, at +0.0145 ns where the
flow's extraction read +0.0205 ns. Other figures of the same run: 40,057 logic cells and 54,667
placed, 961,538 um2 of cells (1.230 times the synthesised area), power 49.0 mW, IR drop 0.042%,
mutants 28 of 30 and 19 of 20 in control logic, DRC and LVS clean.

Top run top-19
~~~~~~~~~~~~~~

The top synthesised to 243,876 um2 (14,150 cells), as at top-18. With clusters of 947.52 x
2,131.92 um and a core margin of 7 um, its die is 3,864.48 x 2,430.54 um, within the frozen
3,870.24 x 2,430.54 um, and its band is 3,850.08 x 283.50 um. Placement with virtual repair met
+0.041 ns, the tree fed 37 registers apart from their leaf, the shift hold repair left +0.100 ns
with 324 buffers, and global route read +0.176 ns with hold +0.086 ns and no overflow (flow
estimates). The ECO's rounds started at +0.200, +0.084 and +0.047 ns (flow extraction); round 1
trimmed the FIFO's write clock from -0.727 to -0.831 ns. The patch stage found nothing to mend
in any round: setup +0.047 ns and hold +0.063 ns at flow extraction.

``signoff run signoff/cpt_top.toml -j 6 --record`` in the make gave **SIGNOFF OPEN** on the
two ``tool:`` rows, tried again with ``signoff`` 1.6d and unchanged; the top's levels check now
passes, since it reads the cluster's PASS:

.. code-block:: text

   OPEN  crossings    10 of 11 items passed, 72 s
           fail reset/rst_core_n: rst_core_n reaches u_cluster0.rst_n, which is no flip-flop, ...
   OPEN  mutants      1 of 2 items passed, 1219 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cpt_top (not signed off): 27 passed; open: mutants, crossings

The five surviving mutants are the five that the pending row names.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.047 / +0.188
     - +1.471 / +0.151
     - +2.055 / +0.063
   * - shift
     - +4.267 / +0.188
     - +8.548 / +0.089
     - +10.951 / +0.0215

Against top-18, setup fell from +0.282 to +0.047 ns at slow, on the packet decoder's word
register (``u_packet_decoder/words[0][23]`` to ``words[0][2]``), and shift hold at fast from
+0.053 to +0.0215 ns, on an ADC input into the sample FIFO. Other figures: 14,129 logic cells of
its own and 20,659 placed (174,357 logic with the four clusters), 324,449 um2 of cells (1.33
times the synthesised area), power 211.7 mW with the four clusters, IR drop 0.360%, DRC and LVS
clean.

Own checks
~~~~~~~~~~

The make's own checks ran on the same layouts with sign-off's parasitics. All pass but the
top's skew schedule at slow.

.. list-table::
   :header-rows: 1

   * - check
     - beam_cluster (bc-16)
     - cpt_top (top-19)
   * - flat timing
     -
     - func +0.047 / +0.142 ns at slow, +1.965 / +0.020 ns at fast; shift +4.221 / +0.142 and
       +10.940 / +0.020 ns (setup / hold)
   * - insertion delay
     - 2.671 ns at slow (mean 2.211), limit 2.7
     - 4.703 ns at slow through the hierarchy (mean 4.224), limit 5.1
   * - clk_core skew
     - 0.468 ns at slow, 0.236 ns at fast
     - 0.524 ns at slow, 0.298 ns at fast, limit 0.6
   * - skew schedule
     - pass at both corners: banks +0.475 ns (spread 0.131), SRAMs -0.846 and -0.806 ns
     - **fails at slow**: tables -0.855 and -0.901 ns, FIFO write clock -0.904 ns, ``B_CLK``
       +0.019 ns; passes at fast
   * - hold buffers
     - 1.84%
     - 2.07%
   * - utilisation
     - 55.6%: 961,538 um2 of cells and 143,670 um2 of macros over 1,987,421 um2
     - 55.6% of the band, 3,850.08 x 283.50 um
   * - channels, TopMetal2 spacing, current density
     - Metal1 rail 14% of its limit
     - channels 20.00 um; TopMetal2 passes; Metal1 rail 16%
   * - scan shift, four-state, gate reset, reset entry
     - 4 chains pass
     - 20 chains pass; four-state, gate reset (117 gates open in reset) and reset entry pass

The ECO's round 3 read the second table's ``A_CLK`` at -0.809 ns and the FIFO's write clock at
-0.812 ns, on the flow's extraction and against the mean of the clock's unscheduled registers as
the flow counts them: the top's own registers and the four cluster clock pins, as the skew stage
reads them from sign-off's SDC procedures. The own check reads -0.901 and -0.904 ns against the
mean of all 26,903 unscheduled registers timed flat through the clusters (4.136 ns). The top's
own registers have a mean of 4.117 ns at slow (``make clock-latency-cpt_top`` on the views), so
the references account for about 0.02 ns of the 0.09 ns. The rest lies in the pins' own
arrivals. Timed with the cluster's timing model on ``final.odb``, in one OpenSTA session at slow
each, the two pins arrive at 3.303 and 3.301 ns with the flow's extraction and again with
sign-off's parasitics, while the own check's flat timing puts them about 0.07 ns earlier
(-0.901 and -0.904 ns against 4.136 ns). Walking the chain back in both sessions (sign-off's parasitics) shows where
the two part:

.. code-block:: text

   pin                                model    flat (ns, slow)
   u_dyn_table1/skew_delay_313173/X   3.3031   3.2349
   skew_tap_1/X                       2.5042   2.4367
   clock_tap_u_cluster1_2/X           2.3473   2.3157
   clock_tap_u_cluster1_1/X           2.1865   2.1864

``clock_tap_u_cluster1_2`` drives both ``u_cluster1``'s ``clk_core`` pin and the first buffer of
the SRAMs' skew chain. The cluster's model loads that pin with one lumped capacitance of
155.8 fF, where flat timing sees the cluster's clock net through its resistance, which is the
likely cause. No fix was tried. The miss stands in ``signoff/pending``.

The cluster's cells grew 1.230 times from synthesis, against the 1.238 that sized its core.

Release bars
~~~~~~~~~~~~

``signoff run signoff/beam_cluster.toml -j 6 --release --out build/release/beam_cluster`` on
the same build:

.. code-block:: text

   SIGNOFF PASS beam_cluster: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top was not run with ``--release``: its two ``tool:`` rows are open, and an open item fails
the release bars.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck, made stricter by the recipe in ``signoff help closing`` (a diode counts
only from the layer at which it joins the net), ran single-threaded in KLayout on copies of both
final GDS files: 14 minutes and 2.7 GB for the cluster, 29 minutes and 3.3 GB for the top. The
limit is a cumulative ratio of 200, and up to 220 may stand.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - cumulative ratio
   * - beam_cluster (bc-16)
     - one net, two gate polygons at (115.2, 90.7) and (117.3, 90.7) um, no diode
     - 203.1 (Metal3 116.9, Metal4 73.9)
   * - cpt_top (top-19)
     - the same net in the cell ``beam_cluster``; one net of the top's own, the input of the
       eight-drive buffer ``u_meas_packer/wire13931`` on ``meas_data[99]`` at (1,347, 2,159) um
     - 203.1; 201.3 (Metal3 200.6)

Both may stand.
