Power grid: Metal5 straps in the cluster and clean channel straps at the top
============================================================================

The cluster's grid now has the Metal5 straps that the plan gives it, and the top's channel
straps no longer break the TopMetal1 and TopVia2 rules where they enter the band. Both
scripts were run on the committed outlines and on the frozen outline (cluster die 947.52 x
2131.92 um, top die 3870.24 x 2430.54 um), and neither script holds an outline of its own.

Runs named here:

* grid-1: the committed grid scripts, on the committed floorplans (cluster 877.92 x 1973.16
  um, top 3591.84 x 2332.26 um as in top-9).
* grid-2: the new grid scripts on the same floorplans.
* grid-2f: the new grid scripts on the frozen outline. The cluster abstract's size was set to
  the frozen outline for the top, so the cluster pins at the top are not where they will be.

Top: markers at the channel straps
----------------------------------

Sign-off's DRC on top-9 left six markers in the band just above the clusters::

    'TM1.b' edge-pair: (890,1998.374;890,2031.34)|(888.48,2031.956;888.48,1998.99)
    'TM1.b' edge-pair: (1804.48,2002.77;1804.48,2022.881)|(1803.92,2021.34;1803.92,2001.229)
    'TV2.a' polygon: (892.53,2027.91;892.53,2028.81;893.95,2028.81;893.95,2027.91)
    'TV2.a' polygon: (892.53,2029.87;892.53,2030.77;893.95,2030.77;893.95,2029.87)
    'TV2.b' edge-pair: (1800.49,2017.91;1800.49,2018.81)|(1799.91,2018.81;1799.91,2017.91)
    'TV2.b' edge-pair: (1800.49,2019.87;1800.49,2020.77)|(1799.91,2020.77;1799.91,2019.87)

The channel straps were drawn at a fixed 2 um (VDD) and 14 um (VSS) from each channel's west
edge, and they run up into the band to its first TopMetal2 strap of their net. The band's
own TopMetal1 straps sit on a 45.6 um pitch counted from the core's west edge, so where the
two meet depends on the outline alone. In top-9:

.. list-table::
   :header-rows: 1

   * - marker
     - channel strap (x, um)
     - band strap (x, um)
     - cause
   * - TM1.b at x 888.5 to 890.0
     - VDD 890.00 to 894.00
     - VSS 884.48 to 888.48
     - 1.52 um apart against 1.64 um
   * - TV2.a at x 892.5 to 894.0 (two)
     - VDD 890.00 to 894.00
     - VDD 892.48 to 896.48
     - the straps overlap by 1.52 um, and their 2 x 2 TopVia2 arrays on the VDD TopMetal2 strap
       at y 2027.34 are 2.48 um out of step, so two cuts merge into a 1.42 um wide one
   * - TV2.b at x 1799.9 to 1800.5 (two)
     - VSS 1799.92 to 1803.92
     - VSS 1796.48 to 1800.48
     - the same overlap on VSS at y 2017.34 leaves two cuts 0.58 um apart against 1.06 um
   * - TM1.b at x 1803.9 to 1804.5
     - VSS 1799.92 to 1803.92
     - VDD 1804.48 to 1808.48
     - 0.56 um apart

``flow/cpt_top_pdn.tcl`` now places each channel strap after reading every TopMetal1 shape of
the grid. A strap keeps the TopMetal1 spacing from all of them, or lies exactly on a band
strap of its own net, and it takes the place nearest its usual offset that meets this while
staying 2 um inside the channel. At a crossing that already has a TopVia2 of its net, no
second via is drawn. Channel 1's VDD strap now lies on the band strap at 892.48 um and
channel 2's VSS strap on the one at 1796.48 um. The others keep their places.

We checked the fix with the kit's KLayout deck, its TopMetal1 and TopVia2 tables alone, on a
GDS streamed by ``flow/gds.py`` from the top's database after the pdn stage (cluster cells
from bc-7's GDS). The grid-1 database gave exactly the six markers of top-9.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - TM1.b
     - TV2.a
     - TV2.b
     - grid check
   * - grid-1
     - top-9
     - 2
     - 2
     - 2
     - connected
   * - grid-2
     - top-9
     - 0
     - 0
     - 0
     - connected
   * - grid-1 script
     - frozen
     - 2 (gaps of 0.08 and 0.24 um at x 975.6 and 2898.6)
     - 0
     - 0
     - connected
   * - grid-2f
     - frozen
     - 0
     - 0
     - 0
     - connected

The old placement would have failed again on the frozen outline, at other channels.

Cluster: Metal5 straps
----------------------

The cluster's grid keeps its Metal1 rails joined to TopMetal1 straps, which are its supply
pins, and its dense TopMetal1 straps over the two SRAM columns. It now has east-west Metal5
straps as well, joined to the TopMetal1 straps only. Metal1 is not joined to them, since
channel repair fails between rails and parallel Metal5 straps (PDN-0179).

* Width 1.2 um, VDD and VSS one row apart, a pair every 20 rows (75.6 um).
* Each strap lies midway between two rails, so it stays 0.66 um clear of the 1.26 um Metal5
  landings of the rails' via stacks.
* pdngen ends the straps at the last logic TopMetal1 strap before each SRAM halo, so no
  Metal5 strap lies over an SRAM or its pins. Above the SRAMs they run the full width.
* Each strap blocks 4 or 5 of the 0.42 um Metal5 tracks, so the pair takes 9 or 10 of 180,
  about 5% of the layer.
* Each crossing has one row of TopVia1 cuts, four on a 4 um logic strap (5.6 mA) and one on a
  2 um SRAM strap.

The straps were not joined to the SRAMs' Metal4 pins. Those pins already reach TopMetal1
through the dense straps' via stacks, and Metal5 straps over the SRAM would cover the Metal5
routing over the macro and its pin edge.

Static IR drop and current density
----------------------------------

Both grids were drawn by the pdn stage on the committed cluster floorplan. Each was solved
with the cells at their places in bc-7's placed database, so the two solutions differ only
in the grid. Cell power is sign-off's workload power of bc-7, matched by name to 45,159 of
the 51,482 placed cells (31.3 mW on VDD). The 6,323 buffers that placement added are
missing, as are the clock tree and later repairs, and bc-7's list totals 48.4 mW. Layer resistances are sign-off's.

Sign-off feeds a cluster over its whole TopMetal1 pins. We fed each net only where the top's
TopMetal2 straps will cross them: a 4 um piece of every pin every 40 um, VSS from 6 um and VDD
from 16 um, as the top's 40 um strap pitch gives. The solver was OpenROAD's
``analyze_power_grid -enable_em``, and its currents went through the project's current
density check (``checks/geometry/current_density.tcl``), whose limits are the technology
LEF's.

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - Metal1
     - Metal5
     - TopVia1
     - Via1 to Via4
     - TopMetal1
   * - bc-7 sign-off (whole pins)
     - 0.035%
     - not read
     - 14%
     - no straps
     - not read
     - not read
     - not read
   * - grid-1 (feed points)
     - 0.08%
     - 0.15%
     - 41%
     - no straps
     - 3%
     - 4%
     - 1%
   * - grid-2 (feed points)
     - 0.08%
     - 0.15%
     - 41%
     - 0.2%
     - 3%
     - 4%
     - 1%

Current densities are the worst element as a share of its DC limit. The worst Metal1 element
is a cell's own 0.26 um supply pin at (503.85, 14.59) um on VSS, carrying 0.107 mA. The
worst Metal5 strap carries 0.004 mA of its 2.4 mA. Scaled to the full 48.4 mW, the worst drop
would be about 0.23% against the 1.5% budget for each level.

Fed over the whole pins as sign-off does, grid-1 and grid-2 gave the same 0.08% and 0.15%,
so the feed points cost nothing measurable here.

The Metal5 straps change neither the drop nor any current. The drop is in the rails and
their via stacks between the TopMetal1 straps, which the Metal5 straps do not join. Their
width is therefore set by routing and by the via landing, not by current.

The new grid passes ``check_power_grid`` on the committed outline, on two outlines that the
floorplan script derived while it was being changed (905.28 x 2014.74 and 926.40 x 2075.22
um), and on the frozen one (grid-2f).
Each gives the same 64 PDN-0110 warnings as grid-1, where a TopMetal1 strap only touches the
end of an SRAM pin.

Not checked
-----------

* The straps were not taken through routing, so their effect on Metal5 congestion is the
  track count above and nothing more.
* DRC covered the TopMetal1 and TopVia2 tables at the top, and the Metal5, Via4, TopVia1 and
  TopMetal1 tables on the cluster's grid-1 and grid-2 databases (no markers in either). The
  deck ran with the lower metals left out, so the Metal4 enclosure of Via4 was not judged.
* The IR figures come from the placed database, without the clock tree, the repair buffers
  and fill. Sign-off's IR check on a routed cluster with Metal5 straps has not run.
* grid-2f at the top used a stretched copy of bc-7's abstract, since no cluster has been
  built on the frozen outline yet.
