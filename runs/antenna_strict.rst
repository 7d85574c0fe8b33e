Strict antenna deck on top-9 and bc-7
=====================================

The kit's antenna deck passes a net whose diode joins it only on a higher metal. We ran a copy
of the deck in which a diode protects a net only from the layer at which it is already
connected. The copy was made from the kit's ``antenna.drc`` by the recipe in ``signoff help
closing``, and KLayout ran it single-threaded on copies of the two final GDS files:

.. code-block:: text

   klayout -b -r strict.drc -rd input=beam_cluster.gds -rd topcell=beam_cluster -rd threads=1   20 min, 2.7 GB
   klayout -b -r strict.drc -rd input=cpt_top.gds -rd topcell=cpt_top -rd threads=1             30 min, 3.4 GB

The limit is a cumulative metal ratio of 200 (Ant.b), and a ratio up to 220 may stand.

Results
-------

Both runs report the same three nets, and all of them lie inside the cluster. The top's run
places every marker in the cell ``beam_cluster``, so each net occurs in all four clusters. No
marker lies in the top's own wiring, at the cluster pins or elsewhere. The diodes that the top
places beside the cluster pins before global routing leave no net over the limit.

.. list-table::
   :header-rows: 1

   * - gate (um, in beam_cluster)
     - nearest macro pin
     - Metal2
     - Metal3
     - Metal4
     - cumulative
     - verdict
   * - 81.6, 404.8
     - ``u_history/u_macro`` ``A_ADDR[5]`` or a neighbour
     - 62.0
     - 3.9
     - 157.6
     - 224.3
     - over 220
   * - 115.2, 270.5
     - ``u_history/u_macro`` ``A_BIST_DIN[23]`` (``net487``)
     - 14.4
     - 1.7
     - 189.3
     - 206.7
     - may stand
   * - 115.2, 12.0
     - ``u_history/u_macro`` ``A_BIST_DIN[0]`` (``net472``)
     - 10.1
     - 157.6
     - 31.7
     - 200.6
     - may stand

Each net has two gates, which lie inside the history SRAM (``RM_IHPSG13_1P_256x64``) behind its
pins on the east edge (x = 122.84 um). The first marker category is Ant.b on Metal4, and every
higher metal repeats it. The nets were matched to the nearest SRAM pin in the routed database,
not traced through the SRAM's layout, so the pin names in the table are a likely match. The two
``A_BIST_DIN`` pins are tied inputs, and neither of their nets has a diode. At the first gate the
nearest pins are four address bits 0.5 um apart, so the address bit is uncertain.

Likely fix
----------

The cause is the SRAM, not the cluster boundary. Its gate area is small beside the 160 to
190 um of Metal4 (Metal3 on the last net) that reaches each of these pins. The flow's antenna
repair gave some SRAM pins a diode and missed these three. A diode beside each listed SRAM input
before global routing in the cluster flow would protect them from Metal1, as the top does for
the cluster pins. A shorter route to the tie cells would serve the two ``A_BIST_DIN`` nets too.
Only the first net must be fixed, since the other two are within 220.

Not checked
-----------

The SRAM's internal connection from pin to gate was not traced. The run did not use the kit's
own deck, so these markers are not a sign-off result. Sign-off's ``antenna`` check passed on
both layouts (runs top-9 and bc-7).

Run bc-8
--------

The cluster's GDS of run bc-8, where every switching SRAM input is driven by a buffer beside
its pin, went through the same stricter deck on one thread. It reported 18 markers
on two nets, each repeated on the layers above the one that sets it:

.. list-table::
   :header-rows: 1

   * - gate (um)
     - ratios
     - total
     - verdict
   * - 137.90, 1,766.07
     - Metal3 196.6, Metal1 3.9, Metal2 2.1
     - 202.6
     - may stand
   * - 472.18, 709.31
     - Metal4 160.9, Metal3 37.2, Metal1 2.4
     - 201.5
     - may stand

No net is over 220, against one at 224.3 beside the history SRAM's address pins at run bc-7.
The top's GDS of the new run has not been through this deck.

Run top-11
----------

The top's GDS of run top-11 (with bc-8's clusters) went through the same deck. It repeats the
cluster's two nets in each cluster, and adds one net of the top's own that is far over the ratio:

.. code-block:: text

   Ant.b_Metal4 .. Ant.b_TopMetal2   worst sum 514.2   (Metal4 410.1, Metal2 80.4, Metal3 23.0)
   gate at 827.72, 2,367.16 um: port_buffer11546 (sg13g2_buf_4) A, net port_net11542

The net runs from ``u_cluster0``'s ``scan_out[1]`` pin on the cluster's north edge up through
the band to the buffer that the ECO put beside the ``scan_out[1]`` port. The diodes that the
flow places beside gates that a cluster drives come before global routing, and the ECO's port
buffers come later, so this gate has none. The ECO must give such a buffer its diode; until
then the miss stands.

Run top-12
----------

The top's GDS of run top-12 (with bc-9's clusters, which the top's GDS holds) went through the
same deck after the ECO gained its diode step. No net is over 220:

.. code-block:: text

   Ant.b_Metal4 .. Ant.b_TopMetal2   202.5 at (120.99, 97.34) and (119.39, 97.34)
                                     200.1 at (115.23, 349.23) and (117.25, 349.23)
   Ant.b_Metal3 .. Ant.b_TopMetal2   200.0 at (614.77, 629.62) and (614.77, 628.17)

All six markers lie in the cluster's cell, which the deck reports once for the four instances.
The port buffer on ``u_cluster0``'s ``scan_out[1]`` now has a diode beside it; the ECO put 24
diodes at cluster nets in its first round and 4 in its second. The cluster's own GDS of bc-9 was
not run through the deck on its own.

Run top-14
----------

The top's GDS of run top-14 (with bc-11's clusters) went through the same deck, single-threaded
in KLayout, in 18 min 23 s and 3.3 GB. One net is over 220:

.. code-block:: text

   Ant.b_Metal3 .. Ant.b_TopMetal2   782.0 (Metal3 750.9, Metal2 27.2, Metal1 3.9), no diode,
                                     gates at (1444.30, 2106.05) and (1444.30, 2108.02), reported in cpt_top
   Ant.b_Metal4 .. Ant.b_TopMetal2   203.1 (Metal4 185.6) at (120.99, 196.97) and (119.39, 196.97),
                                     in the cluster's cell; may stand

The two gates of the first lie inside ``u_cluster1`` (origin 968.48, 11.34 um), about 10 um
below its ``smp_i[2]`` and ``smp_i[3]`` pins (1443.1 and 1445.5, 2116.08 um), so they are most
likely the input of the cluster's port buffer on one of those sample inputs, whose net at the
top runs on Metal3 along the band to all four clusters. The deck finds no diode that joins that
net at Metal3 or below. Which of the two nets it is, and why the diodes that the top places
beside every cluster input do not count for it, was not found; top-12 had no
net over 220. The miss stands in ``signoff/pending``.

Cause of top-14's net
---------------------

The net is ``smp_i[2]`` of ``u_cluster1`` (``net6757`` in top-14's database), read from the
routed database in OpenROAD. From the cluster pin (1443.2, 2116.8 um) it runs up on Metal2 to
2119.74 um and then 409 um west on Metal3, to x = 1036.8 um, where it first climbs to Metal4.
The diode that the global route stage placed for this pin (``cluster_diode_196`` at
1440.96, 2131.92 um) joins the net by Metal3 and Via3 on a separate branch, so it reaches the
pin only through Metal4. Up to Metal3 the cluster's port buffer sees the 409 um of Metal3
without a diode, which is what the stricter deck reports.

The flow did not see it because the cluster's abstract gives its pins no antenna values. We
gave the ``beam_cluster`` master in top-14's database the gate area of each input (the sum of
the cell inputs that its net drives inside the cluster, from the cells' LEF: 0.1092 um2 for
``smp_i[2]``) and the diffusion area of each output, and ran ``check_antennas``. It reported
one net, this one, with a Metal3 partial ratio of 750.90 and a cumulative ratio of 756.87
against 200, the figures of the deck (750.9 on Metal3). With the values in place the flow's own
antenna steps can judge and repair the nets into the clusters.

The abstract stage now writes those values into the cluster's LEF: ``ANTENNAGATEAREA`` on each
pin whose net drives cell inputs inside the block and ``ANTENNADIFFAREA`` on each pin that a
cell inside drives. The wire inside the block, from the pin to those cells, is not carried.

Run top-15
----------

The top's GDS of run top-15 (with bc-12's clusters, whose abstract carries the antenna areas)
went through the same stricter deck, on one thread in 20 minutes. It reported 16 markers on two
nets, both in the cluster's cell, each repeated on Metal4, Metal5, TopMetal1 and TopMetal2:

.. list-table::
   :header-rows: 1

   * - gates (um, in the cluster's cell)
     - ratios
     - total
     - verdict
   * - 119.39 and 120.99, 196.97
     - Metal4 185.6, Metal2 9.3, Metal3 7.0, Metal1 1.3
     - 203.1
     - may stand
   * - 875.01 and 876.61, 675.05
     - Metal4 181.3, Metal3 12.7, Metal2 11.0, Metal1 1.3
     - 206.2
     - may stand

No net of the top's own is over 200, and the net into ``u_cluster1``'s ``smp_i[2]`` (782.0 at
top-14) is gone: the top's antenna repair at global routing now saw the cluster pins, found 54
violations and put in 36 diodes, and its repair after detailed routing 12 more. The cluster's own
GDS was not run through the deck on its own; its cell is in the top's GDS, where the two nets
above are its only markers. The ``antenna_strict`` row has left ``signoff/pending``.

Runs bc-14 and top-17
---------------------

The same deck ran on bc-14's own GDS (one thread, 9 minutes) and on top-17's GDS (one thread,
19 minutes). The cluster's GDS and the cluster's cell in the top's GDS gave the same two nets,
each repeated on Metal4, Metal5, TopMetal1 and TopMetal2:

.. list-table::
   :header-rows: 1

   * - gates (um)
     - cell
     - total
     - verdict
   * - 119.39 and 120.99, 196.97
     - ``beam_cluster``
     - 203.1 (Metal4 185.6)
     - may stand
   * - 875.01 and 876.61, 495.21
     - ``beam_cluster``
     - 201.1
     - may stand
   * - 816.62, 2,272.37 and 2,274.34
     - ``cpt_top``
     - 203.3
     - may stand

The top's own net is ``u_adc_fifo/port_net14917``, from the port buffer of ``scan_in[16]`` to the
hold cell ``u_adc_fifo/hold14951``, which the ECO's hold repair added after that buffer, reported on Metal2 to TopMetal2. No net is over 220.
