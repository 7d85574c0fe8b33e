Top detailed route (top-8, top-9)
=================================

Run top-8: the band of top-7 on bc-7's cluster views
----------------------------------------------------

Run top-8 rebuilt the top on the routed cluster's views (run bc-7). The floorplan was top-7's:
the second knot table beside the FIFO in the north-east, and the band sized for 56% after
growth. It added one step before global routing: 432 diodes (``sg13g2_antennanp``) at the
cluster pins, 284 beside cluster inputs and 148 beside the gates that cluster outputs drive.
The cluster's abstract has no antenna values, so check_antennas cannot judge those nets.

Global route left 2,282 gcell edges over capacity, 1,386 of them on Metal3. Detailed routing
then slowed as it went:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5276.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 560.      (iteration 6,  1 min)
   [INFO DRT-0199]   Number of violations = 335.      (iteration 11, 6 min)
   [INFO DRT-0199]   Number of violations = 313.      (iteration 12, 12 min)
   [INFO DRT-0199]   Number of violations = 302.      (iteration 13, 9 min)

At 10 minutes an iteration, and with 50 iterations left, it was stopped.

Diagnosis
~~~~~~~~~

Overflow, by gcell column (7.2 um wide), from the congestion report of global route:

* Nearly all of it was horizontal, at x = 2,000 to 2,450 um.
* The peak was 81 tracks at x = 2,300 um.
* That is the west end of the second table (x = 2,054 to 2,839 um). Under the table the band
  keeps 150 um for logic. Through that strip pass the table's own pins, cluster 2's pins and
  all the lengthwise traffic to the east.
* 1,886 of the 2,274 overflowing gcells had no capacity at all. They lie over the clusters,
  where the router had pushed wires it could not place in the band.

A gcell row holds about 25 horizontal tracks here, so the neck was short by about 3.3 rows
(24 um) at full use.

The worst setup path at global route (-0.453 ns) was not a wire: the repair stage had strung
37 ``rebuffer`` cells in a row on ``u_dyn_interp/target_epoch[1]`` to ``target_epoch[6]``. The
placement stage removes such chains, but the repair stage did not.

Fixes for top-9
~~~~~~~~~~~~~~~

* The band is 40 um taller than its area needs (``band_routing_allowance`` in
  ``flow/floorplan.tcl``). That is 1.7 times the neck's shortfall. The die is 3,591.84 x
  2,332.26 um, against 3,591.84 x 2,294.46 um.
* The repair stage removes chained rebuffer cells at the top and repairs those paths again by
  sizing alone.

Run top-9
---------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS after repair (ns)
     - setup WNS at global route (ns)
     - hold at global route (ns)
     - overflow
     - where
   * - top-8
     - -0.415
     - -0.453
     - +0.030
     - 2,282
     - x = 2,000 to 2,450 um, peak 81 tracks
   * - top-9
     - +0.309
     - +0.299
     - +0.032
     - 343
     - x = 2,000 to 2,200 um, the corner at the table's west end

The repair removed 16 chained buffers. The 343 edges left are at the corner where the band
steps down from its full height to the strip under the second table.
