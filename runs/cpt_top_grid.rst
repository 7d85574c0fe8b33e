Top power grid: SRAM grids fail the connectivity check
======================================================

The top's grid has Metal1 rails in the band, TopMetal1 straps in the band, TopMetal2 straps
over the whole core, a connect-only macro grid that joins each cluster's TopMetal1 supply
pins to the TopMetal2 straps, and a macro grid for each SRAM. The SRAMs stand in R0, so the
SRAM grid lays Metal5 straps across their Metal4 pins.

First run: the SRAM grid had Metal5 straps joined to TopMetal1, and ``pdngen`` removed the
core's TopMetal1 straps over it, so the SRAMs were left on an island::

    [WARNING PSM-0039] Unconnected instance u_dyn_table0/u_macro/VDD! at location (402.740um, 2186.104um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Second run: the SRAM grid carries its own TopMetal1 straps, joined to the TopMetal2 straps
(117 TopVia2 cuts over ``u_dyn_table0`` on each net). The SRAM pins are still reported
unconnected, and now the band's Metal1 rails as well::

    [WARNING PSM-0038] Unconnected shape on net VDD at (10.080um, 2040.980um) - (3641.280um, 2041.420um), layer: Metal1.

The band's via stacks are the same with and without the SRAM grids (208 stacks and 39
TopVia2 cuts in a sample window), and without the SRAM grids only the SRAM pins are
reported. The cause is not found yet.

Open
----

* The ``pdn`` stage of the top stops on this check, so ``make place-cpt_top`` stops there.
  The top was taken through taps, global placement and placement by hand from the
  database written before the check, to measure timing. Those figures are marked so in
  ``runs.csv``.
* Next step: draw the SRAM straps as part of the core grid, the way the cluster's grid
  does (see ``beam_cluster_sram_grid.rst``), and look at the check's own view of the net.
