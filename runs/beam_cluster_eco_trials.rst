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

Incremental ECO with port buffers (bc-7-inc2 to bc-7-inc4)
----------------------------------------------------------

These trials started from bc-7's routed database in a scratch folder, with 4 threads, and
ran the ECO stage by hand:

.. code-block:: text

   OpenROAD 26Q2
   env LEVEL=beam_cluster OUT=<scratch>/beam_cluster BUILD=<scratch> \
       SDC_FUNC=constraints/beam_cluster.func.sdc THREADS=4 FLOW_DIR=flow \
       openroad -no_init -no_splash -exit flow/eco.tcl

The ECO now works as follows:

* A buffer (sg13g2_buf_4, placed just inside the core) is inserted at every port whose net
  reaches a cell other than a buffer, a delay cell or a diode. Clock ports are left out.
  The port nets and every cell on them are set dont_touch for the three repairs, so
  repair_timing can neither remove nor resize a port buffer.
* ``global_route -start_incremental`` runs ahead of the repair and ``-end_incremental``
  after it, so only nets on new, resized or moved cells get new guides. Every other net
  keeps the guides of the routed database.
* Cells that were neither added nor resized are LOCKED for ``detailed_placement`` and
  PLACED again after it.
* Diodes are added only after detailed routing, in up to three rounds as before, with
  ``-allow_congestion`` at the top.

The port buffers were already missing on bc-7's routed database: sign-off listed 41
unbuffered ports there, against 35 after the full-reroute ECO. The flow's own count is 42
on the routed database. Those ports drive flip-flops, a NAND gate or an inverter directly.
The remaining 72 reach only buffers, hold delay cells or diodes.

Keeping the wires did not work. With every stored guide in place (bc-7-inc2), track
assignment laid tracks for all nets (409,000 wires, as many as in a full route) and the
first pass had 126,360 markers a third of the way through. The trial was stopped there.
In bc-7-inc3 only the 1,848 rerouted nets kept their guides (26,915 guides), and 690 of
those nets were on SRAM pins. Track assignment then took 20,000 wires, yet the first pass
again ended with markers everywhere:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 482643.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Min Area             0      0 134560      0  27793      0   7765      0    215
   Short                0      2   9790      9 155342      3  70216      6  51789

We take the markers to come from the wires that the router read back: 1,848 routed nets
cannot account for them, and a full route of the same block starts at 16,715. bc-7-inc
stopped at the same point (465,479). The diagonal segments that the router reads at the
SRAM pins (DRT-1010) point the same way. We did not find where the read-back goes wrong.

bc-7-inc4 is the flow's ECO now. It keeps the guides and takes up every wire, so the
detailed router follows the same corridors as in bc-7's route.
The repair found 176 slew and 8 fanout violations on the extraction, inserted 52 buffers
and resized 93 cells. repair_timing resized 114 more and swapped pins on 58 (its own
estimate ended at +0.011 ns), and hold repair added 158 delay cells. Together with the 42
port buffers, 439 cells were added, resized or moved. The routed result has 0 markers and
0 antenna violations after two diode rounds (40 diodes, then 1).

Figures from the flow's extraction, each read in a fresh session on the database named
(capacitance x1.12 at slow and x0.88 at fast, limits as in the flow):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - unbuffered ports
     - slew pins over 1.0 ns, slow
     - capacitance pins over
     - fanout pins over
   * - bc-7 route
     - -0.846
     - -35.28
     - -0.037
     - 42
     - 404
     - 1
     - 9
   * - bc-7-inc4 final
     - -0.813
     - -44.20
     - +0.016
     - 0
     - 78
     - 0
     - 2

The stage took 66 minutes of wall time on 4 threads and peaked at 5.6 GB. Three detailed
routes took most of it, and each began with 4.5 to 5.5 minutes of pin access. The first
detailed route went from 16,715 markers to 0 in five passes.

What failed or was not checked:

* The setup miss remains. The ECO gains 0.033 ns of WNS on the routed database and loses
  8.9 ns of TNS, so the next step for setup is still the placement of the loop engine.
* The stage's own report at its end read -1.658 ns and -548.7 ns TNS, against -0.813 ns
  read from the written database in a fresh session. The full-reroute ECO's log shows the
  same gap (-2.599 ns against sign-off's -0.968 ns). The second extraction in one session
  is not to be trusted.
* The top was not run with this script.
* The SRAM data inputs still break their slew limit (see below).

Sign-off's slack and electrical groups on the bc-7-inc4 database, against the routed
database and the full-reroute ECO of bc-7:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, slow (ns)
     - failing endpoints
     - slew pins over, slow
     - capacitance pins over, slow
     - unbuffered ports
   * - bc-7 route
     - -0.666
     - 63
     - 44
     - 1
     - 41
   * - bc-7 final (full reroute)
     - -0.968
     - 168
     - 28
     - 1
     - 35
   * - bc-7-inc4 final
     - -0.643
     - 110
     - 24
     - 0
     - 0

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.64278 ns (at least 0), u_engine/dump_sel[0]$_DFFE_PN0P_/Q
        to u_engine/u_mult/a_q[8]$_DFFE_PN0P_/D; 110 of 15317 endpoints miss, by 16.71 ns in all
   fail slew/func/slow_1p08V_125C: 24 pins over; worst u_loopstate/u_macro/A_DIN[18] 1.131 ns (at most 0.5952)

Hold, capacitance, fanout and the port buffers pass at every corner, and so does the
routing check (6 of 6). DRC, LVS, antennas, IR drop and gate-level simulation were not run
on this database.

SRAM pins and the routing grid
------------------------------

The kit's SRAM signal pins are 0.26 um squares on Metal2 at pitches of 0.51, 0.855, 0.865 and
5.61 um along the macro's edge, so no origin puts all of them on the 0.42 um and 0.48 um
tracks. Over every offset, at most 225 of the 346 pins of RM_IHPSG13_1P_256x64_c2_bm_bist have
a 0.42 um track through them (196 at 0.48 um), and 248 of the 372 of
RM_IHPSG13_2P_256x32_c2_bm_bist (220). The SRAMs were therefore not moved to a new origin, and
the ECO no longer keeps any wire, so the off-grid ends that stopped the incremental trials
(DRT-1010) are taken up with the rest.
