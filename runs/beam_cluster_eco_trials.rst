Cluster ECO and slew-limit trials (bc-7-inc, bc-7-s06)
======================================================

Both trials started from run bc-7's databases in a scratch folder. Neither is part of the
flow. They were run to find the next step for the cluster's setup miss (-0.968 ns at slow
after the ECO's full reroute, -0.666 ns on the routed database before it).

Incremental ECO (bc-7-inc)
--------------------------

The trial script repaired the routed database against extracted parasitics (capacitance x1.12
and x0.88). Then it took up the wires of every net on an added, resized or moved instance
and ran ``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route``.

Repair on the extraction:

* The extraction read -0.846 ns before repair.
* repair_design inserted 47 buffers and resized 96 cells.
* repair_timing resized 114 cells and swapped pins on 58. Its own estimate ended at +0.011
  ns, but new nets had no parasitics (EST-0027), so that figure is optimistic.
* It rerouted 1,883 nets.

The first detailed route stopped on the SRAM pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(122.97, 11.835) end=(123.84, 12.6), layer Metal3 on net net472
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(809.28, 641.645) end=(808.8, 641.76), layer Metal2 on net net615

Every net named in the 17 errors reaches an SRAM pin (``u_history/u_macro`` A_BIST_DIN[0],
A_BM[25]; ``u_loopstate/u_macro`` A_DIN[46], A_BIST_DIN[13] and others). The kit's SRAM pins
stand off the routing grid: at the top's floorplan the macro placer aligned 11 of a table
SRAM's 344 pins to the tracks (MPL-0002). The wires that detailed routing ended on such pins
read back as diagonal segments.

With the nets on macro pins rerouted as well (2,561 nets), detailed routing started. It did
not route only those nets: it read guides for every net (499,938 guides, against 498,406 in
the full route of bc-7). It then assigned tracks to all of them over the wires already in
place:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 465479.

That is iteration 0, against 16,227 in a fresh route of the same cluster. The trial was
stopped there. The flow keeps its full reroute in the ECO stage.

Flow slew limit of 0.6 ns (bc-7-s06)
------------------------------------

The routed bc-7 has one-drive cells on long loop-engine nets: ``u_engine/_2698_`` (inv_1)
drives 212 fF at 1.33 ns, and the SRAM A_DIN pins see up to 1.0 ns. The trial lowered the
flow's data slew limit from 1.0 to 0.6 ns and ran repair and global route again from bc-7's
skew database.

.. list-table::
   :header-rows: 1

   * - run
     - slew violations found by repair_design
     - buffers inserted
     - setup WNS after repair (ns)
     - setup WNS at global route (ns)
     - cell area (um2)
   * - bc-7
     - 250
     - 1,570
     - +0.109
     - +0.094
     - 963,038
   * - bc-7-s06
     - 1,186
     - 3,104
     - -0.398
     - -0.429
     - 986,159

The extra buffers cost setup at placement, and repair_timing did not win it back. The trial
was stopped in detailed routing, to free the cores for the top, so its extracted figure is
not known.

What the placement shows
------------------------

Read from bc-7's placed and final databases:

* The loop engine's 19,123 cells spread over x 208 to 708 um and y 86 to 703 um (10th to
  90th percentile), between the two SRAM columns at x 4 to 123 um and 809 to 873 um.
* Some of its cells stand among the lanes. The placement buffer ``u_engine/place18606``
  stands at (544, 1513) um and drives two gates at (574, 523) um, 1,028 um of half-perimeter.
* ``u_engine/_2698_`` at (571, 519) um drives ``state_ren`` at (738, 240) um, next to the
  loop-state SRAM.

The next step for the cluster is placement: keep the loop engine's registers and decode
logic near the SRAM pins that they drive.
