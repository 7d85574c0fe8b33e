Runs top-21 and top-22: buffers at the clusters' output pins
============================================================

Run top-20 passed every own check, but the kit's antenna deck made stricter by the recipe in
``signoff help closing`` read 643.1 on one of the top's nets, over the 220 that may stand: 721
um of Metal3 from ``u_cluster3/meas_data[7]`` reach one input of ``u_meas_packer/_1047_``, and
the router joined the net's diode through Metal4 (*Run top-20*, Stricter antenna deck).
Sign-off's antenna check and the flow's pass the net, since the cluster's abstract gives each
output pin the diffusion area of its driver, which they count on every layer. In the stricter
deck a diffusion counts at a layer only if it joins the gate at or below that layer. This
record gives the stage that answers it and the two runs that tried it. The cluster is run
bc-16, unchanged; the RTL is unchanged.

The block_outputs stage
-----------------------

``flow/cpt_top_block_outputs.tcl`` runs at the top only, between the patch rounds and the
schedule stage. It writes the patched layout's DEF, reads each net's routed length on each
layer from it (``flow/layer_lengths.py``), and gives each net that a cluster output drives and
that runs more than 150 um on Metal2 or on Metal3 a ``sg13g2_buf_4`` beside the cluster's pin,
which takes every load of the net. The long wire is then driven from a cell's output, whose
diffusion joins at Metal1. 150 um of a 0.2 um wire over the 0.22 um2 of one small gate input is
a ratio of about 136. New cells are legalised with every other cell locked, and every net is
rerouted, as in the patch rounds. On top-19's patched database it buffered 62 of the 156
cluster output nets.

Both runs ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` at eight threads in a copy of run
top-20's build folder, so that the stages up to the patch rounds stood and the new stage, the
schedule stage, the top's GDS, its sign-off and the own checks ran. In top-21's make the fresh
clone's file dates also made the cluster's GDS again from the same DEF and ran the cluster's
sign-off again: SIGNOFF PASS, 28 passed, as at bc-16. For top-22 the cluster's GDS and sign-off
status were marked current by hand (``touch``), so they stood from that run.

Run top-21: buffers alone
-------------------------

At ``07ed8ee``. After the reroute the flow read setup +0.076 ns and hold +0.069 ns (flow
extraction). The schedule stage resized the same three cells as at top-20 in round 1 and
nothing in round 2, and left the pins at -0.747, -0.777, -0.800 and +0.018 ns flat at slow.
Sign-off gave SIGNOFF OPEN on the same two ``tool:`` rows (27 passed), with setup +0.072 ns at
slow and hold +0.0285 ns in func and +0.0185 ns in shift at fast.

The stricter deck (21 minutes) no longer flagged ``meas_data[7]`` or any Metal3 ratio, but
flagged 38 gates beside the clusters' output pins at Metal4, up to 912.8 (cumulative), besides
the cluster's own net at 203.1. The one traced, at (3,543.6, 2,156.0) um, is the input of
``block_output_buffer15466`` on ``u_cluster3/meas_data[4]``: the top's part of that net is 13 um
of Metal2 and 3 um of Metal3, so the Metal4 area lies in the cluster's own wiring behind the
pin, which joins its driver only at Metal5. Before, the net's diode beside the far gate
protected that wiring too; with the buffer between them, the buffer's input had no diode. The
own checks of top-21 were stopped unfinished, and no views were written.

So each buffer now gets a diode of its own on its input net, placed beside it (``6b4f4f0``).

Run top-22: buffers with diodes
-------------------------------

At ``6b4f4f0``.
The stage buffered the same 62 nets and put 62 diodes beside the buffers' inputs (four of them
legalised more than 10 um from their buffer, all on the buffer's input net). After the reroute
the flow read setup +0.069 ns and hold +0.067 ns (flow extraction).

.. list-table:: Schedule stage (flat offsets at slow, ns)
   :header-rows: 1

   * - round
     - table0, table1, FIFO write, FIFO read
     - resized
     - flow setup / hold at its start (ns)
   * - 1 (on ``block_outputs.odb``)
     - -0.854, -0.897, -0.907, +0.019
     - the last ``sg13g2_buf_2`` of each ``A_CLK`` chain to ``sg13g2_dlygate4sd1_1``
     - +0.069 / +0.067
   * - 2
     - -0.740, -0.774, -0.811, +0.017
     - table0: ``skew_delay_113171`` to ``sg13g2_dlygate4sd2_1``, ``skew_delay_213172`` back to
       ``sg13g2_buf_2``
     - +0.076 / +0.033
   * - final
     - -0.773, -0.771, -0.805, +0.009
     -
     - +0.095 / +0.025

Sign-off
~~~~~~~~

``signoff run signoff/cpt_top.toml -j 6 --record`` gave **SIGNOFF OPEN**, 28 passed, open on the
crossings ``tool:`` row alone:

.. code-block:: text

   OPEN  crossings    10 of 11 items passed
   PASS  mutants      2 of 2 items passed, 1039 s
           note: all: set aside by rule, without proof, and redrawn: 8, 10. ...
           note: nothing fails under the pending row cpt_top:mutants:all in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF OPEN cpt_top (not signed off): 28 passed; open: crossings

The mutant check caught 26 of 30 (86.7% against 85%; 2 proved equivalent, 2 set aside), and 20
of 20 in control logic. Against top-21 (25 of 30, same RTL) one mutant changed: number 8, the
lost reset of ``u_cluster3``'s CORDIC ``running``, which top-21 counted as a survivor, was set
aside here by the check's own rule, and its replacement, number 33 (``u_adc_fifo.read_advance``
stuck at 0), was caught. The other four survivors of the pending row survived again. Nothing
failed under the row, so it was removed; why the check set number 8 aside here and not before
was not traced.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typ setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.095 / +0.079
     - +1.467 / +0.054
     - +2.054 / +0.029
   * - shift
     - +4.225 / +0.079
     - +8.550 / +0.054
     - +10.934 / +0.0178

Setup at slow is on the same packet decoder path as before (``words[0][23]`` to ``words[0][2]``),
+0.095 ns against top-20's +0.040; shift hold at fast on the same ADC input (``adc_i[6]``),
+0.0178 ns against +0.0121. 325,730 um2 of cells (1,237 um2 more than top-20), power 211.7 mW
with the four clusters, IR drop 0.361%, DRC and LVS clean.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

19 minutes and 3.7 GB on a copy of top-22's GDS. It flags the cluster's own net of bc-16 alone,
at 203.1, which may stand (two gate polygons at (115.2, 90.7) and (117.3, 90.7) um in the cell
``beam_cluster``). No net of the top's own is flagged: neither ``meas_data[7]`` nor any buffer
input.

Own checks
~~~~~~~~~~

The make's own checks ran on the same layouts with sign-off's parasitics. The cluster's figures
are bc-16's.

.. list-table::
   :header-rows: 1

   * - check
     - cpt_top (top-22)
   * - flat timing
     - func +0.095 / +0.142 ns at slow, +1.961 / +0.020 ns at fast; shift +4.179 / +0.142 and
       +10.921 / +0.020 ns (setup / hold)
   * - insertion delay
     - 4.700 ns at slow through the hierarchy (mean 4.226), 2.037 ns at fast (mean 1.823), limit 5.1
   * - skew
     - clk_core 0.513 ns at slow, 0.286 ns at fast; clk_adc 0.019 and 0.018 ns; clk_host 0.209
       and 0.087 ns; limit 0.6
   * - skew schedule
     - pass at both corners: tables -0.773 and -0.772 ns, FIFO write clock -0.805 ns, ``B_CLK``
       +0.009 ns at slow; -0.316, -0.320, -0.343 and +0.009 ns at fast
   * - hold buffers
     - 2.07%
   * - utilisation
     - 55.7% of the band, 3,850.08 x 283.50 um
   * - channels, TopMetal2 spacing, current density
     - pass
   * - scan shift, four-state, gate reset, reset entry
     - 20 chains pass; four-state, gate reset and reset entry pass

``make signoff`` ended with exit 0. The views were written from top-22 and read back: LEF and GDS
pass, and timing fails as on earlier views (*Read-back of the hand-off views*, Views of bc-16
and top-22). ``make clock-latency-cpt_top`` on the views gives the top's mean ``clk_core``
latency as 4.117 ns at slow and 1.791 ns at fast.
