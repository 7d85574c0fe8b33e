Runs bc-14 and top-17: the third ECO round again, and the top on virtual placement repair
=========================================================================================

Runs bc-13 and top-16 (``runs/beam_cluster_bc13.rst``) left four faults to fix before the
third ECO round could stay in the flow: the top's unstable global placement, the round's exit
for a level with nothing to trim, RSZ-3006 at held output-port buffers, and clock slew at
``u_dyn_interp/t0_wen``. This record gives the fixes, the trials in a copy of the repository
that tested them, and the ``make signoff`` that followed (runs bc-14 and top-17).

The fixes
---------

Commit ``5f305d6``:

* **Virtual repair in the top's global placement.** The top's global placement stage runs
  ``flow/cpt_top_global_place.tcl``, the shared script with ``-keep_resize_below_overflow 0``.
  The cluster keeps ``flow/global_place.tcl`` and its stage key, so its stages up to detailed
  routing were kept.
* **The third ECO round** of ``bf5d5d6`` again: it trims the skew schedule on round 2's routed
  database within one footprint and a 0.02 ns window. Each round now writes ``ecoN.odb``. A
  round that changes nothing copies its source database unchanged, and a fourth session with
  no extraction writes ``final.odb``, the DEF and the netlist from ``eco3.odb``. Sign-off's
  routing check notes that extraction drops the router's patches, which is why the withdrawn
  exit lost minimum-area metal: it wrote its database after ``extract_parasitics``. Round 2's
  exit for a clean database had the same fault; it had not been taken in a run.
* **RSZ-3006.** The net into each output port's buffer is held through the ECO's repair, as
  the port nets and the buffers are. The comment that ``5f305d6`` put at that step said that
  ``port_net14697`` came from an input port's buffer. Read back afterwards, the ECO names the
  net into an output port's new buffer ``port_net``, so it was more likely the net from the logic
  into that buffer, as the bc-13 record says. Commit ``a0500c6`` corrects the comment and
  changes nothing else (see The make signoff).
* **Far clock leaves at the top.** After the tree builder, a register more than 200 um from
  its leaf buffer is fed through a ``sg13g2_buf_8`` half way along (``flow/cpt_top_cts.tcl``,
  LONG LEAVES). On top-16-virtual's placement the rule fed 36 registers. The leaf that drove
  ``t0_wen`` and ``t0_ren`` from 650 um away is one of them.

Commit ``6435c88``: the round's source database has a variable of its own. The port scan's
loop over clock sources reused ``source``, so the first trial of the kept-source exit copied
a file named after a pin and stopped (``error copying "build/cpt_top/_b21d9a47b2550000_p_Pin"``).

Commit ``18f055a``: the top's shift-mode hold repair before routing uses a 0.1 ns margin
instead of 0.03 ns (``flow/cpt_top_repair_shift.tcl``).

Trials on top-16-virtual's placement
------------------------------------

The copy of the repository that built top-16-virtual (bc-13's cluster views, the top placed
with virtual repair) was built again from its tree stage with the flow of ``5f305d6`` and
``6435c88``, at six threads, while the make below built the cluster. The placement is the
one that top-17 reached as well, since bc-14's cluster views differ from bc-13's only after
the ECO (see below).

.. list-table::
   :header-rows: 1

   * - trial
     - flow figures (slow, ns)
     - sign-off
   * - top-17-trial-a: ``5f305d6``/``6435c88``, shift hold margin 0.03 ns
     - place +0.031; tree -1.017; repair +0.076/+0.019; global route +0.057/+0.031; ECO round 1
       start +0.149 (flow extraction); round 3 found nothing to trim and kept ``eco2.odb``
       (56,101,127 bytes, the same size as ``final.odb``)
     - SIGNOFF FAIL, 27 passed: slack fails on shift hold at fast, -0.011 ns from
       ``host_in_data[2]`` into ``u_host_in_fifo/storage[4][2]``, 15 endpoints; setup
       +0.103 ns. Clocks, routing and DRC pass. Record fails only against top-15's row.
       Crossings open on its ``tool:`` row
   * - top-17-trial-b: the same with the 0.1 ns shift hold margin
     - repair_shift hold +0.094; global route -0.311/+0.078; ECO round 1 start -0.137, round
       2 start +0.026, round 3 start +0.064 (flow extraction); round 3 found nothing to trim
     - ``--only slack,clocks,electrical,routing``: all four pass; setup +0.065 ns, hold
       +0.037 ns

In trial a, the shift hold path runs from the port, whose budget counts from a core register
at 1.475 ns at fast, into a host FIFO register whose clock arrives at 1.717 ns, through
0.185 ns of logic. The shift repair before routing had left it at +0.028 ns on placement
estimates; routed, it read -0.011 ns. The buffered far leaves made ``clk_host``'s registers
spread more at the tree stage (0.073 to 0.191 ns at slow on placement estimates). In trial b
the larger margin put a delay cell of 0.27 ns at fast and 0.70 ns at slow
(``u_dyn_interp/hold14867``) on ``u_sample_seq/epoch_pulse``, ahead of both its scan hop to
``capture1[47]`` and the epoch carry chain, which made the functional setup -0.311 ns at global route. The ECO's setup repair
brought it back to +0.026 ns after round 1.

The make signoff
----------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran at eight threads in the build folder of the
clean-checkout run of bc-12 and top-15, so that every stage whose content key had not changed
was kept:

* At ``5f305d6`` (2026-12-26, 12:59 UTC) it began the cluster's ECO. It was stopped in round 2
  when the trial above found the ``source`` fault, which would have stopped any round with
  nothing to change.
* At ``6435c88`` (13:53) it began again: the cluster's ECO, three rounds (run bc-14).
* At ``18f055a`` (15:14), once the cluster's ECO stamp was written, it was stopped and begun
  again. ``18f055a`` changes only the top's shift hold repair, whose stage had not run, so the
  cluster's ECO was kept by its key. The run built the cluster's views and GDS, signed the
  cluster off while it built the top from its floorplan (run top-17), signed the top, and ran
  every own check with its failing case. It ended at 16:29 with ``own check
  own-checks-geometry failed``, on the top's utilisation alone.

Every cluster stage through detailed routing has the key of the clean-checkout run of bc-12
(begun from an empty ``build/`` at ``5159914``). Commit ``a0500c6``, after the run, changes a
comment in ``flow/eco.tcl``, so a make at the head would build the cluster's ECO and all that
follows again; that was not run.

Cluster run bc-14
~~~~~~~~~~~~~~~~~

Round 1 started from bc-12's routed database at -0.229 ns and round 2 at +0.174 ns, as in
bc-13 (flow extraction). With the output-port nets held, round 2 ended elsewhere than bc-13's:
round 3 started at +0.141 ns and hold +0.011 ns (bc-13: +0.147 and +0.014), and trimmed the same
two taps:

.. code-block:: text

   schedule trim: g_lane[1].u_correlator/g_bank[1].u_bank_gate/u_gate/CLK ... skew_delay_821148
   from sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, 0.572 to 0.492 ns
   schedule trim: g_lane[1].u_correlator/g_bank[2].u_bank_gate/u_gate/CLK ... skew_delay_921149
   from sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, 0.563 to 0.483 ns

Each round's detailed route ended with no marker. The flow's extraction of the final database
reads setup +0.200 ns and hold +0.013 ns (a session of its own with the ECO's extraction and
scaling, after the run).

``signoff run signoff/beam_cluster.toml -j 6 --record`` gave **SIGNOFF PASS** (28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record). Slack by mode and corner, from its
figures:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.200 / +0.121
     - +1.871 / +0.046
     - +2.304 / +0.009
   * - shift
     - +5.630 / +0.121
     - +7.955 / +0.046
     - +9.283 / +0.009

Power 48.9 mW; 39,495 logic cells, 53,471 placed, 941,220 um2; utilisation 55.8%; IR drop
0.032%; die 938.40 x 2,105.46 um.

Top run top-17
~~~~~~~~~~~~~~

The top's figures by stage, flow estimates at slow up to global route and the flow's
extraction after it:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - global placement
     - -63.954
     - -0.548
     - 248,916
   * - place
     - +0.031
     - -0.552
     - 275,395
   * - tree (36 registers fed apart from their leaf)
     - -1.025
     - -0.331
     - 289,665
   * - repair (shift hold then +0.094 ns)
     - +0.086
     - +0.019
     - 308,785
   * - global route (overflow 0)
     - -0.311
     - +0.078
     - 316,264
   * - start of ECO round 1 (50 electrical violations at the flow's limits)
     - -0.108
     - +0.022
     -
   * - start of ECO round 2
     - -0.062
     - +0.070
     -
   * - start of ECO round 3 (nothing to trim; ``eco2.odb`` kept as the final database)
     - +0.094
     - +0.072
     - 318,433 (sign-off)

The global-route miss is the path of trial b: ``u_sample_seq/epoch_pulse`` through the shift
repair's delay cell ``u_dyn_interp/hold14888`` into ``target_epoch[30]``.

``signoff run signoff/cpt_top.toml -j 6 --record`` gave **SIGNOFF OPEN** (28 passed; open:
crossings, on its ``tool:`` row, the same line as before with ``signoff`` 1.6d; not
applicable: lock, frozen, rebuilt, faults, record). Clocks, routing and DRC pass.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.094 / +0.261
     - +1.548 / +0.159
     - +2.034 / +0.075
   * - shift
     - +4.152 / +0.194
     - +8.495 / +0.085
     - +10.921 / +0.011

Power 211.3 mW with the four clusters; 13,920 logic cells of its own, 20,389 placed,
318,433 um2; IR drop 0.389%; die 3,833.76 x 2,407.86 um; port skew 0.241 ns; clock slew
103 ps at most.

Own checks
~~~~~~~~~~

From the make's log (sign-off's parasitics):

* flat timing through the hierarchy: func setup +0.094 ns at slow, hold +0.018 ns at fast;
  shift setup +4.136 ns at slow, hold +0.019 ns at fast;
* insertion delay: cluster 2.672 ns at slow (mean 2.176); through the hierarchy 4.699 ns (mean
  4.168 ns, working target 4.3 ns); each cluster from its pin 2.356 ns at most;
* skew apart from the schedule: cluster ``clk_core`` 0.414 ns at slow, 0.210 ns at fast; top
  ``clk_core`` 0.568 ns at slow (from 3.821 ns in a cluster to 4.389 ns at
  ``u_dyn_interp/t0_ren``, one of the registers fed apart from its leaf), 0.290 ns at fast;
  ``clk_adc`` 0.026 ns, ``clk_host`` 0.218 ns at slow;
* skew schedule: **passes at both corners at both levels**. The accumulator banks at +0.492 ns
  mean with a spread of 0.177 ns at slow (intent +0.50; +0.194 ns at fast against +0.23); the
  cluster's SRAMs at -0.827 and -0.802 ns; the top's tables at -0.879 and -0.858 ns, the FIFO's
  write clock at -0.786 ns and ``B_CLK`` at +0.006 ns (intents -0.80 and 0);
* hold buffers 1.66% of the cluster's cell area and 2.00% of the top's (386 delay cells,
  against 150 at top-15);
* **utilisation: the cluster 55.8% passes; the top's band fails at 56.3% against 56.0%**
  (20,389 cells of 318,433 um2 and macros of 282,628 um2 over 3,813.60 x 279.72 um);
* channels 20.0 um; TopMetal2 spacing passes; grid current at most 16% of a Metal1 rail's
  limit in the cluster and 21% at the top;
* scan shift through 4 and 20 chains, the four-state run, the clock gates in reset and the
  core reset into the clusters pass; every failing case failed as it must.

The kit's stricter antenna deck (``runs/antenna_strict.rst``) on bc-14's GDS, one thread in
9 minutes, found two nets over 200 and none over 220: 203.1 at the gates at 119.39 and
120.99, 196.97 um (as in bc-13) and 201.1 at 875.01 and 876.61, 495.21 um, each repeated on
Metal4 to TopMetal2. Both may stand.

The utilisation miss
~~~~~~~~~~~~~~~~~~~~

The band held 309,985 um2 of cells at top-15 (55.6%) and 318,433 um2 now. At the repair stage
the top already had 5,100 um2 more than top-15, and the shift hold repair with its 0.1 ns
margin put 386 delay cells where top-15 had 150 (6,303 against 2,449 um2). The 36 buffers of
the far clock leaves are ``sg13g2_buf_8``. The band's height is set at the floorplan from the
top's synthesised area times a growth factor of 1.29, and the cluster's width is set from the
same band area, so a band sized for this growth rebuilds both levels (about four hours). The
top's floorplan read 239,009 um2 of synthesised cells, so top-17 grew by 1.33 against the 1.29
assumed; the cluster grew by 1.23 (767,591 to 941,220 um2), as assumed. That was not run; the miss is in ``signoff/pending``.

A trial of a narrower margin ran on top-16-virtual's placement in the copy (top-17-trial-c,
six threads): 0.03 ns on every endpoint, and 0.07 ns more on the data ports only, through a
minimum input delay of -0.07 ns in the shift repair's session alone. Global route read
+0.063 ns and hold +0.031 ns, with 312,645 um2 of cells; the ECO's rounds started at +0.029,
+0.049 and +0.052 ns (flow extraction), and round 3 trimmed one tap. Sign-off
(``--only slack,clocks,electrical,routing``) passed all four: setup +0.091 ns, hold +0.032 ns.
The band still read 56.2% (316,644 um2 of cells), so the narrower margin alone does not bring
the top under 56.0%. It is not in the flow.
