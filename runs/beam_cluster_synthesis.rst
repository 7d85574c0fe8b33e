Cluster synthesis: cell overhead (bc-7-syn0 to bc-7-syn4)
==========================================================

The flow's synthesis gave 44,519 cells for the cluster (run bc-7), against 29,899 for a flat
synthesis of the same RTL with Yosys's default ABC script. We traced the difference module by
module and placed five variants of the cluster with the flow's placement. All used the
committed RTL, which synthesises exactly as bc-7's did, and bc-7's floorplan, placement and
parasitic scripts. Run bc-7-syn0, with the flow's synthesis unchanged, reproduced bc-7 exactly
(+0.066 ns, 864,928 um2).

Cause
-----

Most of the overhead comes from the mapping step of the ABC script, not from buffers or from
the hierarchy. ``map -B 0.9`` maps every module for least delay and breaks muxes and complex
gates into NAND2s and inverters. Its count is the same with and without the sizing steps that
follow it. ABC's buffers are not counted in any figure here, because the floorplan removes
them. Run on the cluster alone, Yosys gave:

.. list-table::
   :header-rows: 1

   * - ABC script
     - hierarchy
     - cells
     - cell area (um2)
   * - flow script (``map -B 0.9``, buffering and sizing)
     - every module
     - 44,519
     - 807,947
   * - ``map -B 0.9`` only
     - every module
     - 44,519
     - 794,696
   * - Yosys default (``&nf``)
     - every module
     - 31,634
     - 741,947
   * - Yosys default (``&nf``)
     - register-free modules flattened
     - 30,434
     - 721,435
   * - Yosys default (``&nf``)
     - flat
     - 30,267
     - 718,108

The cell types show the delay mapping (whole cluster, flow script against ``&nf``)::

    11673 8.47E+04   sg13g2_nand2_1        2749 with &nf
     3832 2.09E+04   sg13g2_inv_1           976 with &nf
      451 8.18E+03   sg13g2_mux2_1         1970 with &nf

The sizing steps (``buffer -c``, ``upsize -c``, ``dnsize -c``) read the Liberty's wire-load
tables, which ABC selects by module area. They judge the large modules against delays that
no placement sees, and so upsize them (13,000 um2)::

    `\cluster_dump$beam_cluster.u_dump'
    ABC: WireLoad = "5k"  Gates =   3694 ...  Area =    28705.62 (100.0 %)   Delay = 51816.61 ps
    `\cluster_engine$beam_cluster.u_engine'
    ABC: WireLoad = "5k"  Gates =   2432 ...  Area =    23365.88 (100.0 %)   Delay = 16552.94 ps

The hierarchy costs little with ``&nf`` (1,200 cells) but 5,100 with the delay mapping. Each of
the 84 ABC runs maps a module's paths for least delay up to its ports, and the 66 register-free
adders, wipe-off trees and replica tables split most register-to-register paths in two or
three. With the flow's script, a flat cluster gave 35,670 cells and 9,218 ABC buffers. Full
flattening would also rename the registers and the SRAM and clock-gate instances that the flow,
the skew schedule and the equivalence proof look up.

Area mapping is too slow for the engine
---------------------------------------

The placed runs (slow corner, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - cell area (um2)
     - die (um)
     - global place WNS / TNS (ns)
     - placed WNS (ns)
     - placed cell area (um2)
   * - bc-7
     - flow script, every module
     - 44,519
     - 807,947
     - 877.92 x 1973.16
     - -0.997 / -140.6
     - +0.066
     - 864,928
   * - bc-7-syn0
     - the same, run again
     - 44,519
     - 807,947
     - 877.92 x 1973.16
     - -0.997 / -140.6
     - +0.066
     - 864,928
   * - bc-7-syn1
     - flow script, register-free modules flattened
     - 39,431
     - 767,485
     - 861.12 x 1924.02
     - -0.805 / -25.2
     - +0.048
     - 824,188
   * - bc-7-syn2
     - ``&nf``, register-free modules flattened
     - 30,434
     - 721,435
     - 840.96 x 1874.88
     - -1.615 / -815.7
     - -0.897
     - 805,350
   * - bc-7-syn3
     - ``map -D 4000``, register-free modules flattened
     - 35,895
     - 740,133
     - 849.12 x 1893.78
     - -1.380 / -102.4
     - -1.043
     - 813,250
   * - bc-7-syn4
     - ``map -B 0.9`` without sizing, register-free modules flattened
     - 39,431
     - 759,877
     - 857.76 x 1916.46
     - -0.754 / -117.6
     - +0.049
     - 832,171

Cell area counts flops at their scan twins' size and leaves buffers out. All runs have 7,643
flops. Both area mappings missed setup by 0.9 to 1.0 ns after repair, in the engine's divider
(``u_engine/u_divide/phase[3]`` to ``remainder[18]``, a ripple of a221oi and o21ai cells) and
multiplier (``u_engine/u_mult/product[31]``). Dropping ABC's sizing (bc-7-syn4) saved 7,600
um2 at synthesis, but repair added it back and 8,000 um2 more by placement.

Change
------

``flow/synth.tcl`` flattens the modules that hold no register, kit cell or macro into their
parents before mapping. Modules that do hold one are kept, and so is every module above them,
so no register or instance name changes. ``flow/abc.script`` is unchanged. At bc-7-syn1 the
engine's worst placed slack was +0.048 ns (bc-7-syn0: +0.071). The endpoint that fails at
bc-7's sign-off, ``u_engine/state_addr[0]``, had +1.53 ns against +0.62 ns, and the correlator
lanes +0.086 ns against +0.066 ns. Both WNS figures sit at repair_timing's 0.05 ns margin, so
global placement gives the better comparison. There, TNS fell from -140.6 to -25.2 ns.

By instance (cells without buffers, bc-7-syn0 to bc-7-syn1):

.. list-table::
   :header-rows: 1

   * - instance
     - bc-7-syn0
     - bc-7-syn1
   * - ``u_engine``
     - 16,521
     - 15,647
   * - ``g_lane[0].u_correlator``
     - 6,711
     - 5,235
   * - ``g_lane[1].u_correlator``
     - 6,711
     - 5,329
   * - ``g_lane[0].u_nco_ring``, ``g_lane[1].u_nco_ring`` (each)
     - 4,339
     - 3,661
   * - ``u_dump``
     - 5,662
     - 5,662
   * - rest
     - 236
     - 236

The top (``cpt_top``) uses the same script. Only its two prefix adders are flattened, and it
went from 13,917 to 13,793 cells and from 239,062 to 237,735 um2.

Checks
------

* ``signoff run signoff/beam_cluster.toml --only equiv`` passed with the new cluster netlist
  as files.synth against bc-7's routed layout (7,643 of 7,643 registers). The same check on the
  top passed against top-9's layout (2,109 of 2,109 registers).
* Floorplan and placement found ``u_history/u_macro`` and ``u_loopstate/u_macro``. The module
  list of the netlist differs from bc-7-syn0's only by the flattened adders, trees and tables.
* Not run: clock tree, skew schedule, routing and sign-off timing of the new netlist, and any
  placement of the top. The routed miss at bc-7 (-0.968 ns) is not judged here.
* The floorplan with the fixed outline and the engine region, then in the working tree, was
  also tried. Detailed placement failed on it (DPL-0036) with the old and the new synthesis
  alike, so those runs are not in the tables.

Reproduce from the committed RTL with ``make BUILD=<folder> THREADS=2 place-beam_cluster``.
