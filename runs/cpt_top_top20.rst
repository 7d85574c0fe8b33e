Run top-20: the top's SRAM clocks trimmed against flat timing
==============================================================

Run top-19 met setup and hold but missed the top's own skew schedule check at slow: the
second dynamics table's ``A_CLK`` at -0.901 ns and the measurement FIFO's write clock at
-0.904 ns, against -0.80 ns with a window of 0.1 ns. The ECO's last trim had read the same pins
at -0.809 and -0.812 ns. The flow times the SRAM clocks with the cluster's timing model, and
both pins hang on skew chains that start on the net of a cluster clock tap, the net that also
drives that cluster's ``clk_core`` pin, where the model puts one lumped 155.8 fF
(*Runs bc-16 and top-19*, Own checks). This record gives the stage that mends it and the top
that it made, run top-20. The cluster is run bc-16, unchanged; the RTL is unchanged.

The schedule stage
------------------

``flow/cpt_top_schedule.tcl`` (commit ``88e2a92``) runs at the top only, after the patch rounds,
and the final database now comes from it. It runs two rounds and a final session, each in a
session of its own:

* A round extracts its database (the flow's rules, capacitance scaled by 1.12 at slow as
  sign-off does) and runs the own skew schedule check (``checks/timing/skew_schedule.tcl``) at
  slow on the flow's netlists and extraction of both levels, laid out as the check reads
  sign-off's folders. The check's pin table gives each scheduled pin's offset flat, against the
  mean of every unscheduled register through the clusters.
* For each pin of the top's schedule, the difference between the model's offset (as the ECO's
  trim counts it) and the flat one is taken as the model's error there. A pin more than 0.03 ns
  from its intent flat has the delay cells of its chain resized, one at a time, against the
  intent plus that error, each change measured with the model. A resize is kept only if it
  brings the pin nearer by 0.005 ns or more, the SRAM's read paths keep 0.05 ns of setup at slow,
  and its inputs keep 0.02 ns of hold at fast (or lose none where they had less). The trials are
  undone and made again after ``global_route -start_incremental``; the resized cells are
  legalised with every other cell locked, and every net is rerouted, as in the patch rounds.
* The final session writes ``final.*`` from round 2, then fails if a scheduled pin lies more
  than 0.08 ns from its intent flat (the own check allows 0.1 ns), if setup is negative, if hold
  is under 0.01 ns, or if a driver is over its capacitance limit, all at flow extraction.

On the same layout the flow's netlists and extraction gave the own check's figures exactly: a
flat session at slow on top-19's ``final.v`` and ``patch_slow.spef`` of both levels read -0.855,
-0.901, -0.904 and +0.019 ns, as the check on sign-off's parasitics had.

The closing check, seen failing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final session was run on a copy of top-19's untrimmed patched database, at four threads:

.. code-block:: text

   schedule round final on schedule2.odb: setup 0.0472 ns, hold 0.0629 ns
   schedule: u_dyn_table1/u_macro/A_CLK flat -0.901 ns against -0.80
   schedule: u_meas_fifo/u_macro/A_CLK flat -0.904 ns against -0.80
   Error: cpt_top_schedule.tcl, 225 schedule: the final database misses
     u_dyn_table1/u_macro/A_CLK at -0.901 ns flat against -0.80,
     u_meas_fifo/u_macro/A_CLK at -0.904 ns flat against -0.80

The run
-------

The stage ran with ``make signoff`` at eight threads in a copy of run bc-16 and top-19's build
folder, so every earlier stage's stamp stood and only the schedule stage, the top's GDS, its
sign-off and the own checks ran. Two starts stopped early: one on the check's guard against
parasitics older than the database (Tcl's ``file copy`` keeps the date; the copies are now
dated afresh), one on a crash from reading a timing path after the next search had freed it.
A third was stopped after round 1's choices, since a hold floor of 0.03 ns there refused the
FIFO's resize (input hold 0.025 ns at fast); the floor is now 0.02 ns, since the flow's
extraction reads hold about 0.007 ns more optimistic than sign-off. The fourth ran through, in
about 35 minutes:

.. list-table::
   :header-rows: 1

   * - round
     - flat offsets at slow (ns): table0, table1, FIFO write, FIFO read
     - model's error
     - resized
     - flow setup / hold at its start (ns)
   * - 1 (on ``patch3.odb``)
     - -0.855, -0.901, -0.904, +0.019
     - +0.092 on each ``A_CLK``, 0 on ``B_CLK``
     - the last ``sg13g2_buf_2`` of each ``A_CLK`` chain to ``sg13g2_dlygate4sd1_1``
     - +0.047 / +0.063
   * - 2
     - -0.742, -0.777, -0.797, +0.018
     - +0.095
     - table0: ``skew_delay_113171`` to ``sg13g2_dlygate4sd2_1``, ``skew_delay_213172`` back
       to ``sg13g2_buf_2``
     - +0.052 / +0.023
   * - final
     - -0.771, -0.776, -0.807, +0.015
     -
     -
     - +0.040 / +0.025

In round 1's trials the FIFO's inputs kept 0.025 ns of hold at fast with its write clock
0.1 ns later (flow extraction), and the first table's 0.039 ns.

Sign-off
~~~~~~~~

``signoff run signoff/cpt_top.toml -j 6 --record`` gave **SIGNOFF OPEN** on the same two
``tool:`` rows as top-19, tried again with ``signoff`` 1.6d and unchanged (the same five
surviving mutants); 27 passed, levels included.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.040 / +0.079
     - +1.456 / +0.058
     - +2.045 / +0.029
   * - shift
     - +4.243 / +0.079
     - +8.548 / +0.058
     - +10.941 / +0.0121

Against top-19: setup at slow fell from +0.047 to +0.040 ns on the same packet decoder path
(``u_packet_decoder/words[0][23]`` to ``words[0][2]``); func hold at fast from +0.063 to +0.029
ns, now at the second table's ``A_DIN[28]``, whose clock is 0.05 ns later at fast; shift hold at
fast from +0.0215 to +0.0121 ns on an ADC input into the sample FIFO (``adc_i[6]`` to
``u_adc_fifo/storage[12][14]``), a path that the stage did not touch and that moved in the
reroute. Top-17's hold was +0.011 ns. 324,493 um2 of cells, power 211.7 mW with the four
clusters, IR drop 0.361%, DRC and LVS clean.

Own checks
~~~~~~~~~~

The make's own checks ran on the same layouts with sign-off's parasitics, and all passed
(``make signoff`` exit 0). The cluster's figures are bc-16's.

.. list-table::
   :header-rows: 1

   * - check
     - cpt_top (top-20)
   * - flat timing
     - func +0.040 / +0.142 ns at slow, +1.964 / +0.020 ns at fast; shift +4.204 / +0.142 and
       +10.931 / +0.020 ns (setup / hold)
   * - insertion delay
     - 4.683 ns at slow through the hierarchy (mean 4.212), limit 5.1
   * - skew
     - clk_core 0.510 ns at slow, 0.285 ns at fast; clk_adc 0.016 and 0.015 ns; clk_host 0.215
       and 0.089 ns; limit 0.6
   * - skew schedule
     - pass at both corners: tables -0.771 and -0.776 ns, FIFO write clock -0.807 ns, ``B_CLK``
       +0.015 ns at slow; -0.312, -0.319, -0.348 and +0.011 ns at fast
   * - hold buffers
     - 2.07%
   * - utilisation
     - 55.6% of the band, 3,850.08 x 283.50 um
   * - channels, TopMetal2 spacing, current density
     - pass
   * - scan shift, four-state, gate reset, reset entry
     - 20 chains pass; four-state, gate reset and reset entry pass

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck made stricter by the recipe in ``signoff help closing`` ran
single-threaded in KLayout on a copy of top-20's GDS: 23 minutes and 3.7 GB.

.. list-table::
   :header-rows: 1

   * - net
     - markers
     - cumulative ratio
   * - the cluster's net of bc-16, in the cell ``beam_cluster``
     - as at top-19
     - 203.1, may stand
   * - ``meas_data[7]``, from ``u_cluster3/meas_data[7]`` to input ``A2`` of
       ``u_meas_packer/_1047_`` (``sg13g2_a22oi_1``) at (2,786.3, 2,156.5) um
     - two gate polygons, no diode
     - **643.1** (Metal3 639.7), over 220

The net runs 721 um on Metal3 from the cluster's pin to the gate. Its diode,
``cluster_diode_395``, stands 3 um from the gate, and the router joined it through Metal4,
so at Metal3 the gate sees the wire alone. The flow's antenna check passes the net, since
the cluster's abstract gives the output pin the diffusion area of its driver inside the
cluster, which the check counts on every layer. Top-19's net on ``meas_data[99]`` (201.3) is
gone. The deck did not flag ``meas_data[7]`` at top-19; the schedule stage rerouted every
net, and how a net joins its diode follows the router's choice. Any cluster output net that
runs far on one layer is open to the same miss.
