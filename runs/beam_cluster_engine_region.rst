Cluster loop engine region (bc-8-region, bc-8-free)
===================================================

At run bc-7 the cluster's worst routed path ran from ``u_engine/at[0]`` to
``u_engine/state_addr[0]`` (-0.968 ns at slow), and the loop engine's cells covered about
500 x 600 um. We tried to hold the loop engine to the strip between the two SRAM columns by a
placement region, with the lanes, NCO rings and dump registers to the north, as the plan's
placement section describes. Both runs below used bc-7's synthesis, the new outline
(944.64 x 2,124.36 um) and the wire RC fitted to sign-off's extraction, and were placed at
four threads.

Region
------

The region was found by query: from the history SRAM's east halo to the loop-state SRAM's
west halo, and from the core's south edge to the SRAMs' north halo (133.10 to 847.72 um by
7.56 to 802.04 um). Its 15,667 members were the cells of ``u_engine``, ``u_history`` and
``u_loopstate``, as an inclusive region. Global placement treats every region as a hard
bound, and it placed the rest of the cluster outside it:

.. code-block:: text

   [INFO GPL-0014] Region name: engine.
   [INFO GPL-0015] Region area:                582242.613 um^2
   [INFO GPL-0019] Utilization:                    59.350 %

Buffers that timing-driven placement adds belong to no region, so those on engine nets stood
outside it, far from their loads. With the region kept through legalisation, detailed
placement could not place 490 of them beside the SRAM pins (DPL-0036). With the region
released after global placement and the 3,423 buffers that serve only engine cells moved to
the mean position of their cells, placement finished but missed by far more than without the
region:

.. list-table::
   :header-rows: 1

   * - run
     - global placement WNS / TNS (ns)
     - placed WNS / TNS (ns)
     - placed cell area (um2)
   * - bc-8-region
     - -6.460 / -1,757.6
     - -2.890 / -357.1
     - 858,146
   * - bc-8-free (no region)
     - -0.912 / -143.5
     - +0.019 / 0
     - 869,640

In the region run the worst paths lay inside the loop engine (``u_engine/u_loop_filter``
accumulator, one-drive cells on 0.08 to 0.11 pF), so the region spread the engine over its
whole area at the placer's uniform density instead of packing it.

Without the region
------------------

The placement picture of bc-8-free (loop engine red, correlator lanes blue, NCO rings green,
dump registers yellow, SRAMs outlined) already shows the plan's arrangement: the engine fills
the strip between the SRAM columns next to their pins, the NCO rings lie above it and the
lanes and dump registers to the north. The region therefore adds nothing that placement
does not find on its own, and it is not used. The flow keeps the free placement, and the
cluster's setup is left to the parasitic correlation and the SRAM input buffers.

Not checked: the region's effect after the clock tree or routing, and a region sized to the
engine's cell area at the placer's density rather than to the whole strip.
