Pennywort-CPT integration notes
===============================

Pennywort-CPT goes to the chip as one hard macro, ``cpt_top``, in IHP SG13G2. It contains four
copies of the hardened beam cluster (``beam_cluster``, instances ``u_cluster0`` to
``u_cluster3``) with the top's own logic and three SRAMs, and it runs ``clk_core`` at 137.5 MHz.
The chip uses the views of ``cpt_top``. The cluster's views are handed over as well, because the
top's timing and layout are built from them and a flat check of the chip needs them.

Status
------

The layouts come from the ``make signoff`` of 2026-12-27 (README, Targets and results): the
cluster is run bc-16, and the top is run top-22 on bc-16's views: top-19's layout with buffers
and diodes at the clusters' long output nets and its SRAM clocks trimmed against the top timed
flat, by the top's block_outputs and schedule stages (*Runs top-21 and top-22*). The cluster is
signed off. The top meets setup and hold in every mode and corner and gives SIGNOFF OPEN: every
check passes but the crossings row, which sign-off cannot decide. The project's own checks pass
at both levels. The open items are listed at the end.

The views of bc-16 and top-22 were written and read back: the LEF and GDS read-backs pass, and
the timing read-back fails, as on earlier views, because the cluster's model is optimistic at its
pins. The figures below that name runs bc-14 and top-17, or earlier ones, come from those runs'
layouts and were not measured again.

Views
-----

``make views`` writes the views of both levels into ``build/LEVEL/views/``, and
``make views-cpt_top`` or ``make views-beam_cluster`` writes one level. Every view is made from
the routed database ``build/LEVEL/final.odb``. The GDS is streamed from its DEF by
``make gds-LEVEL``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/LEVEL/views/``
     - written by
   * - layout
     - ``LEVEL.gds``
     - ``flow/gds.py`` (KLayout) into ``build/LEVEL/final.gds``, then copied
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/abstract.tcl``
   * - timing models
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
     - ``write_timing_model`` in ``flow/abstract.tcl``
   * - parasitics
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
     - ``extract_parasitics`` in ``flow/abstract.tcl``
   * - netlists
     - ``LEVEL.v`` (logic cells), ``LEVEL.pwr.v`` (with ``VDD``, ``VSS`` and the physical cells)
     - ``write_verilog`` in ``flow/views.tcl``
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` in ``flow/views.tcl``

The timing models are characterised with the kit's own cell and SRAM Liberty
(``$PDK_ROOT/ihp-sg13g2/libs.ref``, cells at revision 0.1.4), which the flow, the own checks
and sign-off (its ``[[corner]]`` entries) read as well. The copy of the cells' Liberty in
OpenROAD-flow-scripts' IHP platform is an earlier revision (0.1.3); on run bc-11 the two put the
cluster's worst setup path 0.238 ns apart at slow. The chip should time the views with the
kit's revision.

``make views`` also writes the skew schedule and the hold-buffer report into ``build/views/``
from the own timing checks, which read sign-off's parasitics, so it follows ``make signoff``.
The copies of runs bc-16 and top-22 are *Pennywort-CPT skew schedule* and *Pennywort-CPT hold
buffers*. ``make views-readback`` reads each view once: the LEFs into OpenROAD, the top's GDS
with the cluster's in KLayout, and the top timed in OpenSTA with the cluster's models against
flat timing of the same layout at every cluster pin (*Read-back of the hand-off views*).

The netlists are the scan-inserted ones, with the chains stitched at placement. The top's own
flow reads the cluster's abstract and timing models from ``build/beam_cluster/abstract/``
(``make abstract-beam_cluster``), written by the same script.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

* Each corner is written in an OpenROAD session of its own. With several corners loaded, the
  fast model would carry the slow clock-to-output and hide hold misses at the chip.
* The functional SDC is read without driving cells, since ``write_timing_model`` folds the
  port's driver into every arc.
* Clocks are propagated through the built tree. Each model's minimum and maximum clock tree path
  is the macro's insertion delay, which the chip's clock tree must allow for. A model written
  before the tree is built leaves the clock tree path out.
* The extraction rules for IHP in OpenROAD are nominal. We scale the extracted capacitance by
  1.12 at slow and 0.88 at fast and keep the resistance as extracted, as sign-off does for its
  maximum and minimum RC corners, so the SPEF and the models agree with the timing that signs
  the block off.
* The SRAMs' fast views are characterised at -55 C, the nearest to the -40 C corner.
* The stream fails when a placed cell has no layout, a via of the DEF did not come out or a
  cell is left empty (``make check-gds-fails`` shows this on a small case in ``tests/cases/``).
* The constraint copies are the committed SDC of each mode as read on the routed layout. Each port
  budget names the register clock pin nearest the mean arrival (``-reference_pin``), and the
  clocks are propagated.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal pins
     - supply pins
   * - ``cpt_top``
     - 3,864.48 x 2,430.54
     - Metal2 and Metal3, on the edges named in *Pennywort-CPT plan*, Pins
     - ``VDD``, ``VSS`` on TopMetal2
   * - ``beam_cluster``
     - 947.52 x 2,131.92
     - Metal2, north edge
     - ``VDD``, ``VSS`` on TopMetal1

Each abstract obstructs the layers that its block uses, over the extent of its shapes:
Metal1 to TopMetal2 for the top, and Metal1 to TopMetal1 for the cluster, whose TopMetal2 is
left to the top's grid. In the top's GDS each cluster is the layout streamed at its own
level (``build/beam_cluster/final.gds``). Its cells are the PDK's, and its via cells carry the
prefix ``beam_cluster_`` so that they cannot clash with the top's.

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the block's own registers, the
sign-off convention (``at_mean_arrival``), not from the clock pin. The chip must therefore clock
its logic on the other side of each port at that arrival, which is given under Clock latency.
Every input is driven by an ``sg13g2_buf_4`` and every output loads 10 fF. The derivation is in
*Pennywort-CPT plan*, Timing budgets.

.. list-table:: ``cpt_top``, functional mode
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay max (ns)
     - delay min (ns)
   * - ``adc_i``, ``adc_q``, ``adc_valid``
     - in
     - ``clk_adc``
     - 14.0
     - 0.0
   * - ``host_in_data``, ``host_in_valid``, ``host_out_ready``
     - in
     - ``clk_host``
     - 10.0
     - 0.0
   * - ``host_in_ready``, ``host_out_data``, ``host_out_valid``
     - out
     - ``clk_host``
     - 8.0
     - 0.0
   * - ``tb_epoch``
     - in
     - ``clk_core``
     - 3.6
     - 0.0
   * - ``tb_phase``, ``tb_phase_valid``
     - out
     - ``clk_core``
     - 2.9
     - 0.0
   * - ``scan_in``, except 16 and 17
     - in
     - ``clk_core``
     - 4.0
     - 0.0
   * - ``scan_out``, except 16 and 17
     - out
     - ``clk_core``
     - 4.0
     - 0.0
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``clk_adc``
     - 4.0
     - 0.0
   * - ``scan_in[17]``, ``scan_out[17]``
     - in, out
     - ``clk_host``
     - 4.0
     - 0.0

In the shift mode every data input and output has 10.0 ns (max) and 0.0 ns (min) against
``clk_scan`` (40 ns). The resets ``rst_core_n``, ``rst_adc_n`` and ``rst_host_n`` are asserted
asynchronously and released by the block's own synchronisers (see Reset). In the functional
mode only their wire to the synchroniser is bounded, at 5.0 ns, with no hold check. In the
shift mode the synchronisers are bypassed, and the tester changes a reset only 20 to 24 ns
after a rising edge of ``clk_scan``, as the specification's reset section states. Each reset
then must reach every flop by the next rising edge (39.78 ns, less the setup uncertainty).

.. list-table:: ``beam_cluster``, functional mode (project configuration, not locked)
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay max (ns)
     - delay min (ns)
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``epoch``, ``cfg_valid``, ``cfg_addr``,
       ``cfg_data``, ``meas_ready``, ``scan_en``, ``scan_in``
     - in
     - ``clk_core``
     - 4.0
     - 0.0
   * - ``cfg_ready``, ``meas_valid``, ``meas_data``, ``meas_last``, ``scan_out``
     - out
     - ``clk_core``
     - 4.0
     - 0.0

In the shift mode the cluster's data ports have 10.0 ns against ``clk_scan``, which arrives on
the ``clk_core`` pin. ``rst_n`` is bounded at 4.0 ns in the functional mode. In the shift mode it
changes 20 to 28 ns after a rising edge of ``clk_scan`` at the cluster's pin and must reach every
flop by 39.78 ns.

Clock latency
-------------

The chip needs the mean latency of each clock at the block's registers to place its own clock
edge for the port budgets above (design review R9). ``make clock-latency-cpt_top`` prints it for
the top's registers, and ``make clock-latency-beam_cluster`` for the cluster's. The script
(``checks/clock_latency.tcl``) loads one corner a session with the extracted SPEF of the views
and the functional SDC, and prints one ``FIGURE`` line for each clock and corner. It uses the
same mean as the SDC, over each level's own registers, with SRAMs and hardened blocks left out.
``LATENCY_STAGE=cts`` measures the clock tree database instead, with wires estimated from
placement. The script fails on a database without a clock tree
(``make check-clock-latency-fails`` shows this on the placed cluster).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - mean latency at slow (ns)
     - mean latency at fast (ns)
   * - ``cpt_top``
     - ``clk_core``
     - 4.117 (run top-22)
     - 1.791 (run top-22)
   * - ``cpt_top``
     - ``clk_adc``
     - 1.505 (run top-22)
     - 0.647 (run top-22)
   * - ``cpt_top``
     - ``clk_host``
     - 1.511 (run top-22)
     - 0.665 (run top-22)
   * - ``beam_cluster``
     - ``clk_core``
     - 2.212 (run bc-16)
     - 0.933 (run bc-16)

The top's tree balances its own registers to the clusters' registers, so the top's mean
``clk_core`` latency also stands for the cluster registers behind it. From the top's
``clk_core`` port to the cluster registers, the insertion delay is 4.226 ns on average and
4.700 ns at most at slow, and 1.823 ns and 2.037 ns at fast (own check, run top-22, sign-off's
parasitics), against 5.1 ns. The chip's clock tree balances against these figures. The limits and the 4.3 ns
working target at slow are in *Pennywort-CPT plan*, Insertion delay and skew.

Reset
-----

Each clock domain has its own active-low reset. A reset is asserted asynchronously and
released through a two-stage synchroniser (``cpt_reset_sync``) in every domain that it clears.
Each side of a crossing also synchronises the other side's reset, so both sides of a FIFO stay
in reset while either reset is asserted. ``rst_core_n`` reaches the ``rst_n`` pin of each
cluster through buffers only, and the cluster releases it with a synchroniser of its own. What
each reset clears, and what the ports do meanwhile, is specified in *Pennywort-CPT interface*,
Resets.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - released by (clock)
   * - ``rst_core_n``
     - east
     - ``u_reset_core`` (``clk_core``), ``u_cluster*/u_reset_sync`` (``clk_core``),
       ``u_reset_core_in_adc`` (``clk_adc``), ``u_reset_core_in_host`` (``clk_host``)
   * - ``rst_adc_n``
     - west
     - ``u_reset_adc`` (``clk_adc``), ``u_reset_adc_in_core`` (``clk_core``)
   * - ``rst_host_n``
     - north
     - ``u_reset_host`` (``clk_host``), ``u_reset_host_in_core`` (``clk_core``)

In functional operation, with ``test_mode`` low, the chip must keep to these rules:

* Every clock runs while a reset is asserted (*Pennywort-CPT plan*, Resets).
* Each reset is held for at least 250 ns (eight ``clk_adc`` cycles), alone or together with the
  others. This is the specification's minimum. It covers the synchronisers on both sides of
  every crossing that the reset clears, and the plan derives it from the slowest of them,
  ``clk_adc`` to ``clk_core``.
* The resets may be released in any order. At power-up we assert all three together, as the
  testbench does.
* A transfer may be offered from the first cycle after a release. No port takes one while the
  logic behind it is in reset, so ``host_in_ready`` and ``host_out_valid`` stay low, and
  ``adc_valid`` is ignored, until both sides of the crossing are out of reset.

A synchroniser lets its domain out of reset on the second rising edge of the domain's clock
after the release, or on the third when the release comes too close to the first edge. This
follows from the two stages in the RTL. A side that also synchronises the other domain's reset
waits for both of its synchronisers. In the functional mode only the wire from each reset port
to its synchronisers is timed (see Port budgets).

``make check-reset-entry`` checks that ``rst_core_n`` reaches each cluster's ``rst_n`` through
buffers only, because sign-off's crossings check cannot follow the reset into a hardened
cluster. In ``test_mode`` every synchroniser is bypassed, and the tester changes the resets
only in the window given under Port budgets.

Scan
----

Every flop of both levels is a scan flop, and the chains are stitched after global placement
(``flow/scan_stitch.tcl``). The top has 20 chains at its ports. Chains 0 to 15 are the clusters'
own, chain 4c + j being chain j of cluster c, and chains 16 to 19 are the top's. No chain
crosses a clock domain, so none needs a lockup latch. The lengths below are those of the
stitching step's report in runs bc-9 and top-12.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - domain in the functional mode
     - flops per chain
   * - 0 to 15 (chain j of each cluster)
     - ``beam_cluster``
     - ``clk_core``
     - 1,911 for j = 0, 1, 2 and 1,910 for j = 3 (bc-9)
   * - 16
     - ``cpt_top``
     - ``clk_adc``
     - 280 (top-12)
   * - 17
     - ``cpt_top``
     - ``clk_host``
     - 366 (top-12)
   * - 18, 19
     - ``cpt_top``
     - ``clk_core``
     - 732 and 731 (top-12)

All chains shift together, so the longest sets the load: 1,911 cycles of ``clk_scan``, or
76.4 us at 40 ns.

.. list-table::
   :header-rows: 1

   * - port
     - in shift
     - use
   * - ``test_mode``
     - 1, static
     - selects ``clk_scan`` at the three clock roots and bypasses every reset synchroniser
   * - ``scan_en``
     - 1
     - selects the scan input of every flop and enables every clock gate
   * - ``clk_scan``
     - 40 ns (25 MHz)
     - shift clock of every domain
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - data
     - chain inputs and outputs

In functional operation ``test_mode`` and ``scan_en`` must be held low. In shift the three root
muxes (``u_clkmux_core``, ``u_clkmux_adc``, ``u_clkmux_host``) pass ``clk_scan``, and each cluster
receives it on its ``clk_core`` pin. The functional clocks are not used. At its pin
``clk_scan`` rises at 0 ns and falls at 20 ns of each cycle. ``scan_in`` and ``scan_out`` have
the shift budgets given under Port budgets, counted from the mean ``clk_scan`` arrival at the
registers. No run gives that mean, because the clock latency script reads the functional
constraints only. The resets are held high while ``scan_en`` is high. The delay cells that
bring the ADC and host trees to the core's mean in shift are described in *Pennywort-CPT
plan*, Shift-mode balance.

Only shift is constrained. A capture cycle, with ``scan_en`` low and ``test_mode`` high, is timed
in neither mode.

Chains 0 to 15 pass through the top without a flop of the top's. In top-11's netlist each of
these ``scan_in`` ports reaches its cluster pin through one or two buffers, and each cluster
``scan_out`` reaches its port through one. The RTL ties every ``scan_out`` low, so the chains
exist only in the netlists, and sign-off compares the RTL with the netlists with ``scan_en``
and ``test_mode`` held at 0.

No chain ends on the first stage of a synchroniser, whose value is asynchronous and would reach
``scan_out`` with no stage to settle in. Nor does a chain end on a flop without a reset, so that
``scan_out`` stays low while the test-mode resets hold the chains clear. The stitching step
takes a flop for a first stage when its D comes from a port, another flop or a tie cell, which
covers the reset synchronisers' first stages. In runs bc-9 and top-12 sign-off's crossings
check finds no chain ending on one, and the own scan-shift simulation passes through all 20
chains.

Power
-----

Both levels have one supply pair, ``VDD`` and ``VSS``. The cluster's supply pins are its
TopMetal1 straps. The top's are its TopMetal2 straps, which also cross each cluster's TopMetal1
pins and join them through TopVia2. The grids are drawn by ``flow/beam_cluster_pdn.tcl`` and
``flow/cpt_top_pdn.tcl``. A strap pitch is from one strap of a net to the next of the same
net.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - ``beam_cluster``
     - Metal1
     - east-west
     - 0.44
     - row boundaries
     - rails over the whole core
   * - ``beam_cluster``
     - Metal5
     - east-west
     - 1.2
     - 75.6 (20 rows)
     - joined to TopMetal1 only, kept off the SRAMs
   * - ``beam_cluster``
     - TopMetal1
     - north-south
     - 4.0
     - 45.6
     - between the SRAM columns (supply pins)
   * - ``beam_cluster``
     - TopMetal1
     - north-south
     - 2.0
     - 8.0
     - over each SRAM column, with via stacks to its Metal4 pins (supply pins)
   * - ``cpt_top``
     - Metal1
     - east-west
     - 0.44
     - row boundaries
     - rails in the band
   * - ``cpt_top``
     - TopMetal1
     - north-south
     - 4.0
     - 45.6
     - in the band, kept off the clusters
   * - ``cpt_top``
     - TopMetal1
     - north-south
     - 4.0
     - one pair per channel
     - in the three channels, joining the TopMetal2 straps over the clusters to the band's
   * - ``cpt_top``
     - Metal5 and TopMetal1
     - east-west and north-south
     - 2.0 and 4.0
     - 8.0 and 20.0
     - over each SRAM, from its Metal4 pins up to TopMetal2
   * - ``cpt_top``
     - TopMetal2
     - east-west
     - 4.0
     - 40.0
     - over the whole core (supply pins)

The TopMetal2 straps stay 4 um wide, under the 5 um at which the kit's rule TM2.bR asks for
wider spacing. TopMetal2 is the kit's top metal and the abstract obstructs it over the whole
macro (see Layout), so the chip's grid can reach these pins only at the straps' west and east
ends. We have not tried that connection at chip level.

The 3% static IR-drop limit per rail is shared out as 1.5% to each level, since the cluster's
drop adds to the top's. Sign-off feeds each level over its whole supply pins, so the chip's own
drop up to the top's TopMetal2 straps is in neither figure.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop (sign-off)
     - limit
     - worst current density (own check)
   * - ``beam_cluster``
     - 0.033% (run bc-9)
     - 1.5%
     - Metal1 rail at 13% of the technology LEF's DC limit (run bc-9)
   * - ``cpt_top``
     - 0.349% on ``VSS``, beside the measurement FIFO's input buffers (run top-12)
     - 1.5%
     - Metal1 rail at 21% of the technology LEF's DC limit (run top-12)

At the top a cluster is fed only where the TopMetal2 straps cross its pins, not over the whole
pins as in its own sign-off. An estimate with those feed points on bc-7's placed cluster gave
0.08% on ``VDD`` and 0.15% on ``VSS`` (run grid-2, with 31.3 mW of bc-7's 48.4 mW matched to
placed cells), or about 0.23% scaled to the full power. That is well inside the cluster's
share, but no routed cluster has been solved with those feed points.

Antennas at the boundary
------------------------

``write_abstract_lef`` gives the pins no antenna values, so the abstract stage
(``flow/abstract.tcl``, ANTENNA VALUES) adds them: each pin whose net drives cell inputs inside
the block gets ``ANTENNAGATEAREA``, the sum of those inputs' gate areas, and each pin that a cell
inside drives gets ``ANTENNADIFFAREA``, the sum of the drivers' diffusion areas, both from the
cells', SRAMs' and hardened blocks' own LEF. The wire inside the block, from the pin to those
cells, is not carried. A tool one level up can then judge the nets across the block's edge.
Until run top-14 the abstracts had no such values, and sign-off's antenna check at the top
passed without judging the cluster inputs, and said so.

The top protects the cluster pins itself. Before global routing its route stage
(``flow/cpt_top_pre_groute.tcl``) puts an ``sg13g2_antennanp`` beside every cluster input pin and
beside every gate that a cluster output drives, and detailed placement legalises them. The ECO
adds cells after that. Its step DIODES AT HARDENED BLOCKS (``flow/eco.tcl``) gives a diode
within 25 um to each cluster input and each gate on a cluster output's net that has none. That
step was added after run top-11. In run top-12 it added 24 diodes in the first round and 4 in
the second.

Those diodes do not reach the cluster's own wiring behind an output pin, and the flow does not
ask them to: the abstract gives each output pin its drivers' diffusion area, which the flow's
antenna check counts on every layer. Behind the output pins the cluster's wiring climbs to
Metal4 and joins its driver only at Metal5, and the top's diodes join their nets at whatever
layer the router chooses. After the patch rounds the top's block_outputs stage
(``flow/cpt_top_block_outputs.tcl``) therefore gives each cluster output net that runs more than
150 um on Metal2 or Metal3 a buffer beside the pin, which drives the long wire from Metal1, and
a diode on the buffer's input, beside it. At run top-22 it did so on 62 of the 156 output nets
(*Runs top-21 and top-22*). A chip that reads the abstract counts the drivers' diffusion in the
same way, so a long chip net from a ``cpt_top`` output pin wants a diode or a buffer near the
pin as well.

The kit's deck, run by sign-off, passes at both levels (bc-8 and top-11). We also run a stricter
copy of it, in which a diode protects a net only from the layer at which it is already
connected. Its limit is a cumulative ratio of 200 (Ant.b), and a ratio up to 220 may stand
(run record *Strict antenna deck on top-9 and bc-7*, Run bc-8 and Run top-11).

.. list-table::
   :header-rows: 1

   * - run
     - nets over 200
     - worst
     - verdict
   * - bc-8 (cluster)
     - 2
     - 202.6 and 201.5
     - both may stand
   * - top-11 (top with bc-8's clusters)
     - the cluster's two in each cluster, and one of the top's own
     - 514.2, from ``u_cluster0`` ``scan_out[1]`` to the ECO's port buffer ``port_buffer11546``,
       which had no diode
     - over 220, cleared by the ECO's diode step
   * - top-12 (top with bc-9's clusters)
     - six markers in the cluster's cell
     - 202.5
     - may stand
   * - top-14 (top with bc-11's clusters)
     - two in the cluster's cell, and one net at a sample input of ``u_cluster1``
     - 203.1, and 782.0 on Metal3 with no diode
     - the first may stand; the second is over 220: the net ran 409 um on Metal3 to the pin and
       joined its diode only on Metal4, and the abstract had no antenna values, so the flow
       could not see it (*Strict antenna deck on top-9 and bc-7*, Cause of top-14's net)
   * - top-15 (top with bc-12's clusters, abstract with antenna areas)
     - two in the cluster's cell
     - 203.1 and 206.2
     - both may stand; no net of the top's own (*Strict antenna deck on top-9 and bc-7*, Run top-15)
   * - top-17 (top with bc-14's clusters)
     - two in the cluster's cell, one of the top's own (``scan_in[16]``'s port buffer to a hold cell)
     - 203.1 and 201.1; 203.3
     - all may stand (*Strict antenna deck on top-9 and bc-7*, Runs bc-14 and top-17)
   * - top-19 (top with bc-16's clusters)
     - two in the cluster's cell, one of the top's own (the eight-drive buffer ``u_meas_packer/wire13931``
       on ``meas_data[99]``)
     - 203.1; 201.3 (Metal3 200.6)
     - all may stand (*Runs bc-16 and top-19*)
   * - top-20 (top-19 with its SRAM clocks trimmed and every net rerouted)
     - two in the cluster's cell, one of the top's own (``meas_data[7]`` from ``u_cluster3`` to
       ``u_meas_packer/_1047_``)
     - 203.1; 643.1 (Metal3 639.7)
     - the first may stand; the second is over 220: 721 um of Metal3 reach one gate, and the
       router joined its diode through Metal4 (*Run top-20*, Stricter antenna deck)
   * - top-21 (buffers at the long cluster output nets, no diodes)
     - two in the cluster's cell; 38 gates beside the clusters' output pins
     - 203.1; up to 912.8 at Metal4
     - the first may stand; the others are over 220: the buffers' inputs saw the cluster's wiring
       behind the pin with no diode (*Runs top-21 and top-22*)
   * - top-22 (buffers and a diode at each buffer's input)
     - two in the cluster's cell
     - 203.1
     - may stand; no net of the top's own (*Runs top-21 and top-22*)

The same holds one level up, since the chip's tools see no gate area behind a ``cpt_top`` input
pin. We recommend that the chip put a diode beside each ``cpt_top`` input pin that it drives over
a long net, and beside each gate that a ``cpt_top`` output drives over a long net, as the top does
at its clusters. The 514.2 of top-11 shows what a long net into one small gate reaches without
one.

Open items
----------

The cluster is signed off and the top is not. The items below are listed in
``signoff/pending`` with their figures, and the README gives the targets table.

* Sign-off's mutant check passed the top at top-22 (26 of 30), after 25 of 30 at top-19 to
  top-21 on the same RTL: at top-22 it set one survivor aside by its own rule. None of the four
  survivors changes a port value, as read from the RTL.
* Sign-off cannot follow ``rst_core_n`` into the clusters; ``make check-reset-entry`` stands in
  and passes.
* The top's placement was sensitive to the clusters' views: rebuilt on a cluster whose views
  differed by picoseconds (run top-16), it missed setup by 3.07 ns at global route on the
  interpolator's epoch subtraction. The top's global placement now keeps its timing repair
  virtual, and met at placement on both sets of views (runs top-16-virtual and top-17). A
  cluster changed for the chip still means a new top (*Runs bc-13 and top-16*, *Runs bc-14 and
  top-17*).
* ``clk_core`` skew passes at both levels and both corners (runs bc-16 and top-22): it spreads
  0.468 ns in the cluster and 0.513 ns at the top at slow, against 0.6 ns. Hold at fast is thin
  in the cluster (+0.0145 ns on one scan hop) and in the top's shift mode (+0.0178 ns on an ADC
  input into the sample FIFO).
* The top's SRAM clocks are set against the top timed flat through the clusters, since the
  cluster's timing model reads them about 0.09 ns late at slow: its clock pin's load sits on the
  net that also starts their skew chains, as one lumped capacitance. A chip that times the top
  with the cluster's model will read those offsets about 0.09 ns later than they are
  (*Run top-20*, *Runs top-21 and top-22*).
* The cluster's timing model of run bc-16 reads up to 0.650 ns of setup slack and 0.140 ns of
  hold slack more than the flat layout at the cluster pins at slow (0.499 and 0.072 ns at
  fast, top-22's views), and cannot carry the latency-free bounds (*Read-back of the hand-off views*). The chip
  should be timed flat through the clusters. The LEF and GDS read-backs pass.
* The top's TopMetal2 supply straps stop 7.2 um inside the west and east edges (run top-22), and its abstract
  obstructs TopMetal2 over the whole macro (see Power). The chip-level connection was not tried.
