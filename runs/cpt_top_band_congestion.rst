Top band congestion at global route (top-6, top-7)
===================================================

The top's first global route (top-6) overflowed badly. The band is 3,572 um long and was
265 um tall, with the two dynamics tables side by side in its north-west half and the
measurement FIFO in the north-east corner. Under the tables only 146 um is left for logic,
and the interpolator, both table interfaces and the pins of clusters 0 and 1 met there.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           75222         37609           50.00%             1 /  5 / 5859
   Metal3          143584        105531           73.50%            14 /  1 / 15772
   Metal4          181872         41864           23.02%             2 /  4 / 1897
   Metal5          252115        142627           56.57%             8 /  1 / 4033
   TopMetal1        32284          2021            6.26%             1 /  2 / 114
   Total           685077        329652           48.12%            26 / 13 / 27675

That is five passes with ``-allow_congestion`` on the repaired database. Nearly all of it
(24,670) was horizontal, in gcells of no capacity next to the tables and at the channel
mouths, where the router had pushed wires it could not place in the band. The heaviest nets
were the interpolator's knot captures, the table write bursts, the cluster configuration bus
and the scan ports.

Changes for top-7:

* The second table moved to the north-east, beside the FIFO, so the interpolator sits between
  the tables in the full band height (``flow/cpt_top_floorplan.tcl``).
* The band is sized for 56% after growth. Scan, the trunk and repair took the top's cells from
  239,078 um2 at synthesis to 310,000 um2 (29%), and the band had been sized on the
  synthesised area. At the same 56% on the grown area it is 30 um taller (die 2,294.5 um
  against 2,260.4 um).
* The band's layers are derated less than the cluster's (0.4 on Metal2, 0.3 on Metal3, 0.1
  above).

.. list-table::
   :header-rows: 1

   * - run
     - passes
     - overflow
     - where
   * - top-6
     - 5
     - 27,675
     - west half, under both tables
   * - top-7
     - 3
     - 2,072
     - x = 2,100 to 2,400 um, the west end of the second table

With 50 passes the router of top-7 reached pass 47 and then ran for over half an hour
without finishing, and with 30 passes it began new rounds of 30 again for another half
hour. The top now stops after 5 passes and leaves what overflow remains to detailed
routing. The neck at the west end of the second table is where the next floorplan
change must go.
