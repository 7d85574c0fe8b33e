Cluster power grid: reaching the rotated SRAMs
==============================================

The cluster's SRAMs stand rotated, so their Metal4 supply pins run east-west. The first
grid gave each SRAM a macro grid of dense TopMetal1 straps with Metal4 to TopMetal1 via
stacks, beside a core grid of Metal1 rails and TopMetal1 straps. ``check_power_grid``
failed::

    [WARNING PSM-0039] Unconnected instance u_loopstate/u_macro/VDD! at location (637.403um, 399.800um).
    [WARNING PSM-0039] Unconnected instance u_loopstate/u_macro/VDDARRAY! at location (672.152um, 399.800um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The vias to the SRAM pins were there. The fault was that ``pdngen`` removes a core grid's
straps over a macro grid that uses the same layer, and the rows stop at the halo, so each
SRAM grid was an island. A Metal5 mesh in the core, the other way to join them, stopped
``pdngen`` with PDN-0179 (unrepaired channels on Metal1 between the Metal5 straps).

Fix
---

``flow/beam_cluster_pdn.tcl`` now builds one core grid. Its TopMetal1 straps at a 45.6 um
pitch cover only the logic between the SRAM columns, and a second set at an 8 um pitch is
laid over each SRAM column, found from the SRAM's placed box. The SRAM grids keep only the
Metal4 to TopMetal1 connection. Bands of the SRAM pins as narrow as 19 um are then crossed
by at least one strap of each net, and both nets pass ``check_power_grid``. A few straps
that only touch the end of a pin get no via (PDN-0110), which leaves the other crossings of
that pin.

Not checked yet: static IR drop and current density of these stacks, which come with the
routed database.
