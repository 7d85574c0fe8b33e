ECO in two rounds
=================

The ECO repairs the routed database against extracted parasitics, then routes again. Run bc-8
and the trial bc-8-eco2 showed what one round leaves. The repair works on nets that it has just
made, which have no wires and no parasitics yet, and OpenROAD says so:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the repair sees only pin capacitance on a new net. At bc-8 it put a one-drive buffer on the
step register's fan-out, which drove 333 fF once routed. A second round on the ECO's own result
(bc-8-eco2) sized that one up and put another one-drive buffer on 272 fF, again the worst path
(``fanout24392``, 1.35 ns). The ECO's own closing figures were also wrong, because a second
extraction in the same session applied the corner scaling twice.

Changes
-------

* The ECO runs twice, each round in a session of its own. Round 2 extracts round 1's result
  afresh and repairs what is left, and changes nothing when its extraction shows no miss.
* The ECO's repair uses no ``sg13g2_buf_1`` and no ``sg13g2_inv_1``.
* At the top the shift delay cells ahead of each clock mux's ``clk_scan`` input are resized on
  the extracted parasitics, until the ADC and host registers' shift mean lies within 0.1 ns of
  the core registers'. At top-11 they were 0.42 and 0.26 ns late, which failed shift hold by
  0.275 ns from ``scan_in[16]`` and ``adc_i``.
* A diode goes beside every cell that the ECO puts on a cluster's net (top-11: 514.2 on the
  stricter antenna deck, at an ECO port buffer on ``u_cluster0/scan_out[1]``).

Trial on top-11
---------------

The new ECO (commit ``f1003f8``) was run on top-11's routed database at six threads, and
sign-off's slack, electrical and clocks groups were run on its result.

.. code-block:: text

   shift: clk_adc 0.421 ns from the core's mean; u_clkmux_adc/shift_delay_119363 to sg13g2_dlygate4sd1_1
   shift: clk_host 0.261 ns from the core's mean; u_clkmux_host/shift_delay_109362 to sg13g2_dlygate4sd2_1
   eco round 2 on eco1.odb: setup -0.241 ns, hold 0.016 ns, 56 electrical violations
   shift: clk_core registers at 4.887 ns mean, slow
   shift: clk_adc registers at 4.919 ns mean, slow
   shift: clk_host registers at 4.959 ns mean, slow

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-11
     - top-11-eco3
   * - func setup at slow
     - -0.072 ns, 15 endpoints
     - -0.017 ns, 5 endpoints (``u_dyn_interp/u_mult``)
   * - hold, both modes
     - shift -0.275 ns at slow
     - met (+0.020 ns)
   * - electrical
     - 1 capacitance pin (323 fF)
     - pass
   * - clocks
     - pass
     - pass

Round 2 first stopped on a diode named as one of round 1's (``invalid command name "NULL"``);
the diodes are now named by round. One pass of round 1's detailed routing ran for 20 minutes
on a single worker in ``FlexGCWorker::checkCutSpacing`` with 92 markers left, and then routed
clean. Not run on the trial: DRC, LVS, antennas and the rest of sign-off, and the stricter
antenna deck.
