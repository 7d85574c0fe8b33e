Top band at 56% without a routing allowance (band-1 to band-4)
==============================================================

The band allowance of top-9 is gone, so the band is sized for 56% after growth and nothing
more. We rebuilt the top on the cluster placed at the new outline and looked again at the neck
that top-7 to top-9 found at the west end of the second table.

The cluster's abstract was written from that placed cluster. It is 926.40 x 2,075.22 um, which
is smaller than the frozen limit, so the derived outline is kept:

.. code-block:: text

   die_um         3785.76 x 2381.40
   core_um        3765.60 x 2358.72
   cell_area_um2  239078
   macro_area_um2 282628

The band is 283.50 um tall from the cluster row to the core's north edge. The cluster's timing
views are those of run bc-7, so every slack below is an estimate.

How the runs were judged
------------------------

Ideas were judged on the globally placed database with the flow's own global route settings
(layer adjustments 0.4, 0.3 and 0.1, five congestion rounds, ``-allow_congestion``), without
diodes or antenna repair. The full chain (placement, trunk, skew, repair and the global route
stage with its diodes) was run for the before and after cases. Overflow is counted from the
router's congestion report by gcell column, 7.2 um wide.

Cause
-----

The neck was back in band-1, which has top-9's floorplan on the new outline:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          237859        117939           49.58%             3 /  0 / 181
   Metal5          321837        145718           45.28%             3 /  0 / 337
   Total           996698        308656           30.97%             8 /  3 / 529

Of the 529 edges, 522 were horizontal, and 519 lay between x = 2,200 and 2,600 um. The
peak was 49 in the column at x = 2,254 um, where the second table starts.

We counted the nets whose pins lie on both sides of that column: 604, and 379 of them feed
a scan input (SCD). The largest groups were not buses but nets inside one unit, such as 95
in the interpolator, whose flops are chained across its whole spread. The chains are stitched
in strips cut by x, one strip a chain, and each strip is ordered by y. That suits the cluster's strips, which are 230 um wide and
2,000 um tall. At the top, a core-domain strip is 1,880 um wide and 283 um tall, so nearly
every link crosses the strip. The host and ADC chains do the same over their own flops.

.. list-table:: Half-perimeter wire length after global placement
   :header-rows: 1

   * - run
     - scan links (um)
     - all nets (um)
   * - band-1, chains ordered by y
     - 1,237,946
     - 1,967,732
   * - band-2, chains ordered by x
     - 652,920
     - 1,382,919

The links are the Q nets that also feed SCD, so their functional loads are counted as well.
Ordering each chain along x removed 585,000 um, 30% of the band's wire length, and the nets
across the column at x = 2,254 um fell from 604 to 431.

Changes
-------

* The chains run along the longer side of their strip: by y in the cluster, by x at the top.
  The band-2 and band-4 runs used it, and the stitching step now does it. The cluster's global
  placement with the new step is byte for byte the one of run bc-8 (the same MD5 at eight
  threads), so the cluster's order is unchanged.
* The host read-side pins (``host_out_*``) now leave from a gap between the second table
  and the FIFO, next to the FIFO's read port. In top-9 they shared the span between the
  tables with the write side, and in band-1 27 of their nets crossed the neck at x = 2,254 um.
  The gap is sized from the pin count, at one and a half times the pin spacing, so 80 um. The
  second table moves 40 um west to make room. Scan pins take the west half of the span between
  the tables, and the host write side takes the east half, next to the packet decoder.

The tables and the FIFO keep their places and R0. We also tried placement regions between
the tables, on the 903.36 um cluster of an earlier placement, with the read-side pins moved
as above. With chains ordered along x, a region for the interpolator raised the routing
demand by 13% (232,257 against 205,345) and left 22 edges against 19. With chains ordered by
y, a region for the interpolator (2,432 edges) and one for the interpolator, decoder,
arbiter and inbound FIFO together (605 edges, peak 156 at the region's edge) could not be
told apart from the chains' own scatter. Neither region is used.

Results
-------

.. list-table:: Global placement, judged as above
   :header-rows: 1

   * - run
     - floorplan
     - chain order
     - overflow
     - peak column
     - demand
   * - band-1
     - top-9
     - y
     - 529
     - 49 at x = 2,254 um
     - 308,656
   * - band-2
     - top-9
     - x
     - 9
     - 3 at x = 2,952 um
     - 218,527
   * - band-3
     - read side beside the FIFO
     - y
     - 1,658
     - 106 at x = 2,210 um
     - 302,391
   * - band-4
     - read side beside the FIFO
     - x
     - 0
     - none
     - 206,377

.. list-table:: Full chain to the global route stage
   :header-rows: 1

   * - run
     - setup WNS after repair (ns)
     - setup WNS at global route (ns)
     - hold at global route (ns)
     - overflow
     - utilisation at global route
   * - band-1
     - -1.431
     - -1.483
     - +0.031
     - 3,580
     - 57.1%
   * - band-2
     - -1.433
     - -1.480
     - +0.030
     - 0
     - 56.1%
   * - band-4
     - -0.759
     - -0.794
     - +0.026
     - 0
     - 55.8%

The long scan links also cost area. Repair buffered them in band-1, whose cells reached
327,311 um2 at global route, against 316,303 um2 in band-2 and 312,890 um2 in band-4. So
band-1 (57.1%) and band-2 (56.1%) fail the utilisation check on the high side, and band-4
(55.8%) passes.

band-4's global route ended with no overflow on any layer, and its antenna repair placed
55 diodes after the 431 at the cluster pins:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          237685         95014           39.97%             0 /  0 /  0
   Metal5          321876         82761           25.71%             0 /  0 /  0
   Total           996929        240812           24.16%             0 /  0 /  0

In all three runs the worst setup path lies inside the interpolator's multiplier
(``u_dyn_interp/u_mult/acc_sum[24]`` to ``acc_sum[31]`` in band-4, ``acc_carry[24]`` to
``acc_sum[33]`` in the others), a chain of carry gates with no long wire. So the spread in
WNS comes from how that logic was placed and repaired, not from the floorplan. The placed
WNS was -0.717 ns in band-4 and -1.441 ns in band-1, on the same multiplier.

``runs/cpt_top_band_before.png`` (band-1) and ``runs/cpt_top_band_after.png`` (band-4)
show the router's congestion map over the band after global placement, with every gcell at
90% of its capacity or more in colour. The SRAMs and clusters show as full because their
layers are blocked.

The floorplan is not better on its own. With chains ordered by y, band-3 overflowed more than
band-1 (1,658 against 529), and on the earlier 903.36 um cluster the same floorplans gave
4,096 against 660. With chains ordered by y, the overflow moves by thousands of edges between
placements, so the floorplan change should go in together with the chain order.

Not done
--------

* Utilisation after placement is 52.4% (``checks/geometry/utilisation.tcl`` on band-4's
  placed database), so that check and the floorplan check fail there. After the trunk and
  repair, it is 55.8% and the check passes. The band is sized for the growth to global route,
  so a check on the placed database fails on any floorplan.
* The trunk stage's latency probe read bc-7's routed cluster, since the cluster on the new
  outline is not routed.
* No detailed route, extraction or sign-off was run on these databases.
* The runs used the flow scripts as they stood before these runs began. The power grid,
  trunk, repair and global placement scripts have changed since then, and were not rerun.
* The frozen limit (3,870.24 x 2,430.54 um) was not built, since the flow derives a smaller
  outline from the current netlists.
