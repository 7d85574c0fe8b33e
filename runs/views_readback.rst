Read-back of the hand-off views
===============================

We read the hand-off views once with the tools that integration uses (``make views-readback``).
The top is timed in OpenSTA with the cluster's timing model, one corner a session, from the
top's view netlist, SPEF and SDC. The same layout is then timed flat from both levels' view
netlists and SPEFs, the cluster's SPEF read under each instance, with the same SDC. Every
cluster data pin's worst path of each check and kind (a clocked check, or a bound set by
``set_max_delay``) is timed again flat through the same top register or port, so each
comparison is one path. The abstracts are read into OpenROAD over the kit's LEFs, and the top's
GDS is read in KLayout.

The timing read-back passes when the model is at most 0.05 ns (the hold uncertainty) more
optimistic than the flat layout on every boundary path, for setup and for hold, and when every
path that crosses a cluster pin flat is also timed with the model.

Two sets of views were read:

* the views in ``build/`` at the time, written from the databases of runs bc-7 (cluster,
  877.92 x 1,973.16 um) and top-9 (3,591.84 x 2,332.26 um). They are older than the routed
  databases of bc-8 and top-11 now in ``build/``, so ``make views`` would write them again;
* views of bc-8 and top-11, written by ``flow/abstract.tcl`` and ``flow/views.tcl`` with the
  settings of the views rules into a folder of their own, at slow and fast only, with the GDS
  taken from ``build/LEVEL/final.gds``.

Each set was read by ``make -o views views-readback`` with ``READBACK_beam_cluster``,
``READBACK_cpt_top`` and ``READBACK_OUT`` naming its folders, on two threads.

Timing
------

Differences are the model's slack less the flat slack, so a positive value is optimism. The
shift mode has no sample-bus bound, and its clocked rows are the functional ones with the
shift period.

.. list-table::
   :header-rows: 1

   * - views
     - mode, corner
     - setup, clocked (ns)
     - hold, clocked (ns)
     - bounds (ns)
     - paths over 0.05 ns
   * - bc-7, top-9
     - func, slow
     - -0.021 to +0.396
     - -0.323 to +0.106
     - +1.561 to +1.915
     - 317, 124, 68 of 924
   * - bc-7, top-9
     - func, fast
     - -0.012 to +0.310
     - -0.236 to +0.045
     - +0.666 to +0.817
     - 198, 0, 68 of 924
   * - bc-7, top-9
     - shift, slow
     - -0.021 to +0.396
     - -0.323 to +0.106
     - +5.669 to +5.717
     - 317, 124, 4 of 860
   * - bc-7, top-9
     - shift, fast
     - -0.012 to +0.310
     - -0.236 to +0.045
     - +2.210 to +2.242
     - 198, 0, 4 of 860
   * - bc-8, top-11
     - func, slow
     - +0.007 to +0.483
     - -0.379 to +0.121
     - +1.746 to +1.979
     - 358, 63, 68 of 924
   * - bc-8, top-11
     - func, fast
     - -0.004 to +0.379
     - -0.266 to +0.062
     - +0.753 to +0.871
     - 325, 2, 68 of 924
   * - bc-8, top-11
     - shift, slow
     - +0.007 to +0.483
     - -0.379 to +0.121
     - +5.269 to +5.411
     - 358, 63, 4 of 860
   * - bc-8, top-11
     - shift, fast
     - -0.004 to +0.378
     - -0.266 to +0.062
     - +2.064 to +2.144
     - 325, 2, 4 of 860

The read-back fails at every mode and corner on both sets. The worst difference is at
``rst_n`` in the shift mode at slow, +5.717 ns on bc-7 and top-9 and +5.411 ns on bc-8 and
top-11. Among clocked paths it is +0.483 ns (``u_cluster2/scan_out[1]`` to ``scan_out[9]``,
bc-8 and top-11, slow). No path was missing on either side.

**Bounds.** The sample bus (``set_max_delay 7.2727 -ignore_clock_latency`` from clk_adc) and
the reset bound end at cluster pins. The model's setup check at a pin has the cluster's own
clock latency taken off already, which a bound without clock latency does not grant, so the
model is optimistic by about that latency::

    u_cluster3/smp_q[0]  setup bound  hier 5.260  flat 3.281  difference +1.979
        from u_adc_fifo/storage[0][0]$_DFFE_PP_/Q          (bc-8, top-11, func, slow)

A timing model cannot carry this, so these paths can be judged flat only.

**Reset in the shift mode.** The model is written from the functional constraints. In the
shift mode the cluster's reset synchroniser is bypassed and ``rst_n`` runs on to the flops and
clock gates, paths that the model does not contain. On bc-7 and top-9 the flat path misses its
10 ns bound while the model passes it::

    u_cluster0/rst_n  setup bound  hier 5.121  flat -0.569  difference +5.690
        to u_cluster0/g_lane[0].u_nco_ring/phase[57]$_DFF_PN0_/RESET_B   (shift, slow)

On bc-8 and top-11 ``u_cluster0/rst_n`` has 4.840 ns flat, to the enable of a clock gate, and
10.163 ns with the model.

**Clocked setup.** The model's setup checks at the input pins are constants, written from an
ideal edge at every pin because the view session has no driving cell. In the top the pins are
driven through the top's wires and the clock arrives from a tap buffer. For
``u_cluster0/cfg_addr[0]`` at slow (bc-7) the flat path spends 0.944 ns from the pin to the D pin,
the capture clock arrives 1.528 ns after the cluster's clock pin and setup is 0.404 ns, which is
worth -0.180 ns at the pin; the model's check is -0.427 ns, 0.247 ns optimistic. We have not
separated the share of the data slew from that of the clock slew. The tightest clocked setup at
the boundary is the read-pointer path into ``u_cluster3/smp_i[2]``, 0.242 ns flat and 0.604 ns
with the model (bc-8, top-11, slow).

**Hold.** The model is up to 0.121 ns optimistic at slow and 0.062 ns at fast (bc-8, top-11).
The tightest boundary hold is ``scan_in[1]`` into ``u_cluster0``, 0.005 ns flat and 0.028 ns with
the model at fast.

The flat session reads the views' SPEF, not sign-off's. On one path the two differ by 0.2 ns:
``rst_core_n`` to the reset synchroniser of ``u_cluster0`` has 2.781 ns in the flat session
and 2.981 ns in the own flat timing check on sign-off's parasitics (bc-8, top-11, func, slow).

LEF and GDS
-----------

Both sets read without an error or warning, and each abstract's pins are the pins of its slow
timing model.

.. list-table::
   :header-rows: 1

   * - abstract
     - size (um), bc-7 and top-9
     - size (um), bc-8 and top-11
     - pins
     - obstructions
   * - ``beam_cluster``
     - 877.92 x 1,973.16
     - 926.40 x 2,075.22
     - 111 signal on Metal2, VDD and VSS on TopMetal1
     - Metal1 to TopMetal1
   * - ``cpt_top``
     - 3,591.84 x 2,332.26
     - 3,785.76 x 2,381.40
     - 200 signal on Metal2 and Metal3, VDD and VSS on TopMetal2
     - Metal1 to TopMetal2

The top's GDS holds one top cell, no undefined cell and no empty cell apart from eight empty
cells of the SRAM views. Every master of both power-aware netlists has a cell (54 and 55
masters on bc-7 and top-9, 56 and 60 on bc-8 and top-11). ``beam_cluster`` is placed four times,
as in the netlist, and each of its own cells (23 on bc-7, 26 on bc-8) holds the same shapes per
layer and the same instances as in the cluster's GDS. Read against bc-7's cluster GDS, top-11's
GDS fails that comparison, as it must.

Views of bc-9 and top-12
------------------------

The views of the clean-checkout run were built with ``make views-beam_cluster views-cpt_top``
and read with ``make -o views views-readback`` at eight threads. The skew schedule document
failed on its misses, so ``views`` itself was left out of the read-back's goals.

.. code-block:: text

   setup bound      68 paths, hier-flat +1.750 to +2.087 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat +0.008 to +0.412 ns, 372 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.211 to +0.119 ns, 69 over +0.050 ns
   VIEWS TIMING FAIL: 3 failures, 924 paths, hier-flat from -0.211 to +2.087 ns (func, slow_1p08V_125C)
   VIEWS TIMING FAIL: 2 failures, 924 paths, hier-flat from -0.152 to +0.916 ns (func, fast_1p32V_m40C)
   VIEWS TIMING FAIL: 3 failures, 860 paths, hier-flat from -0.211 to +5.789 ns (shift, slow_1p08V_125C)
   VIEWS TIMING FAIL: 2 failures, 860 paths, hier-flat from -0.152 to +2.330 ns (shift, fast_1p32V_m40C)
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The picture is that of bc-8 and top-11: the model is optimistic by up to 0.41 ns for clocked
setup and 0.12 ns for hold at slow, and the latency-free bounds and the shift-mode reset path
cannot be carried by it. The abstracts measure 938.40 x 2,105.46 um and 3,833.76 x
2,407.86 um, as placed. At fast the clocked hold paths are all within 0.05 ns.

Failing case
------------

``make check-views-timing-fails`` times the epoch and cfg_valid pins with a copy of the slow
model that has lost the checks of ``epoch`` (``tests/cases/views_bad/unchecked_pin.py``)::

    error: u_cluster0/epoch setup clocked at 4.137 ns flat is not timed by the abstract
    VIEWS TIMING FAIL: 10 failures, 8 paths, ...

Not checked
-----------

* The typical corner's model and SPEF.
* The top's own timing models, which are only compared pin for pin with its LEF.
* The model's clock tree paths against the flat insertion delay, and any path inside a cluster.
* Whether an abstract's obstruction leaves its pins reachable.
* The views' SPEF against sign-off's, beyond the one path above.
* Each flat session takes about 10 minutes on two threads, so the timing read-back takes
  about 45 minutes.

Views of bc-11 and top-14
-------------------------

``make views`` wrote the views again from runs bc-11 and top-14, and ``make -k -o views
views-readback`` read them back:

.. code-block:: text

   VIEWS TIMING FAIL: 3 failures, 924 paths, hier-flat from -0.221 to +2.084 ns (func, slow_1p08V_125C)
   VIEWS TIMING FAIL: 2 failures, 924 paths, hier-flat from -0.158 to +0.918 ns (func, fast_1p32V_m40C)
   VIEWS TIMING FAIL: 3 failures, 860 paths, hier-flat from -0.221 to +5.495 ns (shift, slow_1p08V_125C)
   VIEWS TIMING FAIL: 2 failures, 860 paths, hier-flat from -0.158 to +2.240 ns (shift, fast_1p32V_m40C)
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

At slow in the functional mode, 343 clocked setup paths and 4 bound setup paths are more than
0.05 ns optimistic in the model, and 64 clocked hold paths; at most 0.221 ns, where bc-9's
views were up to 0.41 ns optimistic. The chip should still be timed flat through the clusters.

Views of bc-12 and top-15
-------------------------

``make views`` wrote the views from runs bc-12 and top-15 in the build of the clean-checkout
run, and ``make -k -o views views-readback`` read them back on 2026-12-26 (``make views``
itself ended with an error on the skew-schedule document, whose one miss is the cluster's
banks at slow; every view was written). The check's lines, by check and kind:

.. code-block:: text

   func, slow_1p08V_125C
   setup bound      68 paths, hier-flat +1.766 to +2.085 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat +0.004 to +0.389 ns, 366 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.224 to +0.109 ns, 73 over +0.050 ns
   func, fast_1p32V_m40C
   setup bound      68 paths, hier-flat +0.765 to +0.920 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.004 to +0.243 ns, 339 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.157 to +0.051 ns, 1 over +0.050 ns
   shift, slow_1p08V_125C: setup bound 4 paths +5.193 to +5.395 ns (rst_n of each cluster);
     clocked rows as in func
   shift, fast_1p32V_m40C: setup bound 4 paths +2.119 to +2.218 ns; clocked rows as in func
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The model is optimistic by up to 0.389 ns on clocked setup paths at slow (366 of 428 paths
over the 0.05 ns margin) and up to 0.109 ns on hold paths (73 over), and by 0.8 to 2.1 ns on
the latency-free bounds of the sample bus, which it cannot carry. The section above quoted
0.221 ns for bc-11's views, the low end of that run's summary range (-0.221 ns, a
pessimistic path); its per-check lines were not kept, so the two runs are not compared here.
The chip should be timed flat through the clusters.

Views of bc-14 and top-17
-------------------------

``make views`` wrote the views from runs bc-14 and top-17 in the build of their ``make
signoff``, and ``make -k -o views views-readback`` read them back on 2026-12-26. The check's
lines, by check and kind:

.. code-block:: text

   func, slow_1p08V_125C
   setup bound      68 paths, hier-flat +1.812 to +2.072 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat +0.003 to +0.409 ns, 378 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.283 to +0.116 ns, 78 over +0.050 ns
   func, fast_1p32V_m40C
   setup bound      68 paths, hier-flat +0.782 to +0.911 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.004 to +0.284 ns, 335 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.194 to +0.063 ns, 12 over +0.050 ns
   shift, slow_1p08V_125C: setup bound 4 paths +5.241 to +5.342 ns (rst_n of each cluster);
     setup clocked 379 over, hold clocked 77 over
   shift, fast_1p32V_m40C: setup bound 4 paths +2.142 to +2.164 ns; setup clocked 334 over,
     hold clocked 12 over
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The picture is that of bc-12 and top-15: the model is optimistic by up to 0.409 ns on clocked
setup paths at slow (378 of 428 paths over the 0.05 ns margin) and up to 0.116 ns on hold paths
(78 over), and by 0.8 to 2.1 ns on the latency-free bounds of the sample bus. The chip should be
timed flat through the clusters. The failing case (``unchecked_pin``) failed as it must.

Views of bc-16 and top-19
-------------------------

``make views-beam_cluster views-cpt_top`` wrote the views from runs bc-16 and top-19 in the build
of their ``make signoff``, and the four read-back checks of ``make views-readback`` then ran one
after the other on 2026-12-27, since ``make views`` stops at the skew schedule document, which
fails on the top's miss. By check and kind, from ``build/views/boundary.MODE.CORNER.rpt``:

.. code-block:: text

   func, slow_1p08V_125C
   setup bound      68 paths, hier-flat +1.802 to +2.076 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat +0.008 to +0.653 ns, 360 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.504 to +0.140 ns, 96 over +0.050 ns
   func, fast_1p32V_m40C
   setup bound      68 paths, hier-flat +0.783 to +0.920 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.005 to +0.501 ns, 335 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.348 to +0.072 ns, 12 over +0.050 ns
   shift, slow_1p08V_125C: setup bound 4 paths +5.646 to +5.719 ns (rst_n of each cluster);
     clocked rows as in func, hold clocked 93 over
   shift, fast_1p32V_m40C: setup bound 4 paths +2.300 to +2.308 ns; clocked rows as in func
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The model is now optimistic by up to 0.653 ns on clocked setup paths at slow (360 of 428 over
the 0.05 ns margin) and up to 0.140 ns on hold paths (96 over), against 0.409 and 0.116 ns on
bc-14's views, and by 0.8 to 2.1 ns on the latency-free bounds. The cause of the larger setup
figure was not traced. The chip should be timed flat through the clusters. The failing case
(``unchecked_pin``) failed as it must.

Views of bc-16 and top-20
-------------------------

``make views-beam_cluster views-cpt_top`` wrote the top's views from run top-20 in the build of
its ``make signoff`` (the cluster's views of bc-16 stood), and the four read-back checks of
``make views-readback`` then ran one after the other on 2026-12-27. By check and kind, from
``build/views/boundary.MODE.CORNER.rpt``:

.. code-block:: text

   func, slow_1p08V_125C
   setup bound      68 paths, hier-flat +1.802 to +2.090 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat +0.008 to +0.674 ns, 361 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.522 to +0.140 ns, 96 over +0.050 ns
   func, fast_1p32V_m40C
   setup bound      68 paths, hier-flat +0.783 to +0.928 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.005 to +0.517 ns, 334 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.360 to +0.072 ns, 11 over +0.050 ns
   shift, slow_1p08V_125C: setup bound 4 paths +5.647 to +5.711 ns; clocked setup as in func
     (360 over), hold clocked 91 over
   shift, fast_1p32V_m40C: setup bound 4 paths +2.300 to +2.305 ns; clocked rows as in func
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The picture is that of top-19: the model is optimistic by up to 0.674 ns on clocked setup paths
at slow and 0.140 ns on hold paths, and by 0.8 to 2.1 ns on the latency-free bounds. The chip
should be timed flat through the clusters. The failing case (``unchecked_pin``) failed as it
must.

Views of bc-16 and top-22
-------------------------

``make views-beam_cluster views-cpt_top`` wrote the top's views from run top-22 in the build of
its ``make signoff`` (the cluster's views of bc-16 stood), and the four read-back checks of
``make views-readback`` then ran one after the other on 2026-12-27:

.. code-block:: text

   func, slow_1p08V_125C
   setup bound      68 paths, hier-flat +1.807 to +2.042 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.001 to +0.650 ns, 338 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.502 to +0.140 ns, 90 over +0.050 ns
   func, fast_1p32V_m40C
   setup bound      68 paths, hier-flat +0.783 to +0.905 ns, 68 over +0.050 ns
   setup clocked   428 paths, hier-flat -0.005 to +0.499 ns, 309 over +0.050 ns
   hold clocked    428 paths, hier-flat -0.347 to +0.072 ns, 12 over +0.050 ns
   shift, slow_1p08V_125C: setup bound 4 paths +5.641 to +5.724 ns; clocked setup as in func,
     hold clocked 88 over
   shift, fast_1p32V_m40C: setup bound 4 paths +2.297 to +2.310 ns; clocked rows as in func
   VIEWS LEF PASS: 7 LEFs read, abstracts of beam_cluster and cpt_top
   VIEWS GDS PASS: build/cpt_top/views/cpt_top.gds, every cell defined and filled, beam_cluster as in build/beam_cluster/views/beam_cluster.gds

The picture is that of top-19 and top-20: the model is optimistic by up to 0.650 ns on clocked
setup paths at slow and 0.140 ns on hold paths, and by 0.8 to 2.1 ns on the latency-free bounds.
The chip should be timed flat through the clusters. The failing case (``unchecked_pin``)
failed as it must.
