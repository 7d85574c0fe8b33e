Pennywort-CPT integration notes
===============================

Pennywort-CPT goes to the chip as one hard macro, ``cpt_top``, in IHP SG13G2. It contains four
copies of the hardened beam cluster (``beam_cluster``, instances ``u_cluster0`` to
``u_cluster3``) with the top's own logic and three SRAMs, and it runs ``clk_core`` at 137.5 MHz.
The chip uses the views of ``cpt_top``. The cluster's views are handed over as well, because the
top's timing and layout are built from them and a flat check of the chip needs them.

Status
------

Both levels are routed: the cluster in run bc-8, and the top in run top-11 on bc-8's views.
The latency figures below are sign-off's for those runs. The hand-off views of these runs have
not been built or read back yet. Neither level is signed off (the README gives the open
items).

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
     - 3,591.84 x 2,260.44
     - Metal2 and Metal3, on the edges named in *Pennywort-CPT plan*, Pins
     - ``VDD``, ``VSS`` on TopMetal2
   * - ``beam_cluster``
     - 877.92 x 1,973.16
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
   * - ``scan_in``
     - in
     - ``clk_core``
     - 4.0
     - 0.0
   * - ``scan_out``
     - out
     - ``clk_core``
     - 4.0
     - 0.0

In the shift mode every data input and output has 10.0 ns (max) and 0.0 ns (min) against
``clk_scan`` (40 ns). The resets ``rst_core_n``, ``rst_adc_n`` and ``rst_host_n`` are asserted
asynchronously and released by the block's own synchronisers. In the functional mode only
their wire to the synchroniser is bounded, at 5.0 ns, with no hold check. In the shift mode the
synchronisers are bypassed, and the tester changes a reset only 20 to 24 ns after a rising edge
of ``clk_scan``, as the specification's reset section states. Each reset then must reach every
flop by the next rising edge (39.78 ns, less the setup uncertainty).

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
     - 3.800 (sign-off's mean arrival, run top-11)
     - 1.645 (sign-off's mean arrival, run top-11)
   * - ``cpt_top``
     - ``clk_adc``
     - 1.271 (sign-off's mean arrival, run top-11)
     - 0.544 (sign-off's mean arrival, run top-11)
   * - ``cpt_top``
     - ``clk_host``
     - 1.464 (sign-off's mean arrival, run top-11)
     - 0.644 (sign-off's mean arrival, run top-11)
   * - ``beam_cluster``
     - ``clk_core``
     - 2.119 (sign-off's mean arrival, run bc-8)
     - 0.897 (sign-off's mean arrival, run bc-8)

The top's tree balances its own registers to the clusters' registers, so the top's mean
``clk_core`` latency also stands for the cluster registers behind it. The limits and the 4.3 ns
working target at slow are in *Pennywort-CPT plan*, Insertion delay and skew.
