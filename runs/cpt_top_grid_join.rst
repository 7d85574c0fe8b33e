Top power grid: joining the band to the clusters
================================================

The top's grid failed ``check_power_grid`` on VDD with more than a thousand shapes and the
three SRAMs' VDD pins reported open::

    [WARNING PSM-0038] Unconnected shape on net VDD at (10.080um, 2040.980um) - (3641.280um, 2041.420um), layer: Metal1.
    [WARNING PSM-0039] Unconnected instance u_dyn_table0/u_macro/VDD! at location (402.740um, 2186.104um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The log stops at its message limit, so we read the check's markers per layer instead. Each
net was in exactly two pieces:

* the band: its Metal1 rails and via stacks, its TopMetal1 straps, the SRAM grids and the
  seven TopMetal2 straps north of the clusters;
* the clusters: their TopMetal1 pins and the 50 TopMetal2 straps that cross them.

The check walks from one node on the top layer. For VDD it started over the clusters and
reported the band, and for VSS it started in the band and reported the clusters (152
TopMetal1 pin shapes, 50 TopMetal2 straps and all four clusters), which the VDD log hid.
The layout shows why. TopMetal2 runs east to west only, so the two sets of straps meet only
through TopMetal1, and pdngen cuts every core strap inside an instance halo. The cluster
halos cover the full width of the core above the clusters, channels included, so no
TopMetal1 strap crosses from the band to the clusters. The SRAM grids were not the cause.
With them left out, the check still reports the whole band on both nets, so building the
SRAM straps into the core grid would not have joined the pieces.

Trials
------

Both trials ran the pdn stage on the top-1 database.

* Channel straps added to the core grid were cut away by the halos, and channel repair then
  failed on the first band row (PDN-0179).
* A core ring on TopMetal2 and TopMetal1 lies inside the halos of ``u_cluster0``,
  ``u_cluster3`` and the west SRAM. Its west side survived only from 2067 to 2151 um and
  the net stayed in two pieces.

The first ``make`` run on the committed RTL (top-2) then stopped before the check::

    [WARNING PDN-0178] Remaining channel (10.0800, 1999.4000) - (3601.4400, 2014.9600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The first band row starts 1.34 um above the cluster halos. pdngen keeps the TopMetal1 straps
a spacing clear of the halo, so the row's lower rail gets no via stack. On the top-1
floorplan this rail was VDD and channel repair happened to find a place for a strap, and on
this floorplan it does not.

Fix
---

``flow/cpt_top_pdn.tcl`` now does three things:

* It removes rows that start within 3 um of a cluster halo before the grid is built. This
  is one row across the band (13,576 um2 of 579,169 um2 of rows).
* It runs ``pdngen`` itself and then draws a pair of 4 um TopMetal1 straps in each of the
  three channels, VDD 2 um and VSS 14 um from the channel's west edge. They run from the
  lowest TopMetal2 strap to the first band strap of their net, with a TopVia2 at every
  crossing of their own net. The straps lie outside every cluster outline.
* As before, each cluster joins the TopMetal2 straps on its own TopMetal1 pins.

``flow/pdn.tcl`` now leaves ``pdngen`` to each level's script, so ``flow/beam_cluster_pdn.tcl``
ends with it as well. The cluster's grid is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - pdn stage
     - VDD pieces
     - VSS pieces
     - SRAM supply pins open
   * - top-1
     - PSM-0069
     - 2
     - 2
     - 3
   * - top-2
     - PDN-0179
     - not checked
     - not checked
     - not checked
   * - top-3, top-4
     - passes
     - 1
     - 1
     - 0

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Every TopMetal2 supply line is 4 um wide, so the 5 um spacing for lines wider than 5 um
does not apply. ``make place-cpt_top`` now runs through every stage and its checks, and
``make check-floorplan-cpt_top`` passes (utilisation 0.591 against 0.56, 4 scan chains
holding all 2,109 flops).

Open
----

* The plan's routing section keeps the top's TopMetal1 straps in the band. The channel
  straps are outside the clusters but not in the band, so the plan needs the channels added
  to that rule.
* pdngen reports 168 PDN-0110 warnings. Each is where a cluster's TopMetal1 pin ends inside a
  TopMetal2 strap with too little overlap for a via, and the pin's other crossings carry it.
* Static IR drop and current density of the channel straps are not checked yet. They come
  with the routed database.
