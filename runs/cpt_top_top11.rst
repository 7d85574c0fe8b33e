Top runs top-10 and top-11
==========================

Both runs rebuilt the top on the cluster of run bc-8 with the band at 56% and no routing
allowance, the chains stitched along the band, the host read-side pins beside the FIFO, the
shift-mode clock balance, the FIFO's ``clk_host`` pin on the schedule, and shift-mode hold
repair after the functional repair.

Run top-10: synthesis
---------------------

Top-10 reached global route at -3.887 ns. Every failing path ran from ``u_dyn_interp/beam[4]``
to ``u_dyn_interp/doppler_step[31:29]`` through about 60 two-input gates, with no long wire:

.. code-block:: text

   Startpoint: u_dyn_interp/beam[4]$_DFFE_PN0P_ | Endpoint: u_dyn_interp/doppler_step[31]$_DFFE_PN0P_ | -3.887

The new synthesis step had merged the interpolator's two prefix adders (``u_doppler_difference``,
``u_rate_difference``) into the interpolator before mapping, and ABC mapped the Doppler
difference as a ripple chain. At top-9 the adders were mapped as modules of their own. The top
now keeps ``prefix_adder`` whole, and the cluster's netlist is unchanged by it (the same MD5).
Top-10 was stopped in detailed routing.

Run top-11
----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - source
   * - placement
     - -0.276
     - -0.555
     - flow estimate
   * - repair, then shift hold repair
     - -0.373
     - +0.026 (func), +0.031 (shift)
     - flow estimate
   * - global route
     - -0.391
     - +0.031
     - flow estimate, no overflow
   * - detailed route
     - -0.302
     - -0.010
     - flow extraction, 0 markers
   * - after the ECO
     - -0.072 (func, slow)
     - -0.275 (shift, slow)
     - sign-off

The band routed with no overflow at 55.8% (the project's utilisation check), against 49.4% and a
40 um allowance at top-9. The shift balance put 15 delay cells ahead of the ADC and host muxes'
``clk_scan`` inputs. Sign-off's clock check now passes, the port skew of ``clk_scan`` in shift
included (1.71 ns at top-9). The channel straps no longer break TopMetal1 or TopVia2 rules, and
the gate-level simulation passes on both netlists.

What is left
------------

* Functional setup misses by 0.072 ns on 15 endpoints inside the interpolator's multiplier.
* Shift hold misses by 0.275 ns at slow on the input paths from ``scan_in[16]`` and ``adc_i``
  into the ADC domain. The input budgets count from the mean register arrival of ``clk_scan``,
  and once routed the ADC registers clock later than that mean. The ECO repairs hold against
  the functional constraints only.
* One buffer that the ECO put in (``u_dyn_interp/wire11563``) drives 323 fF, as at the cluster.
* Chain 16 ends on the ADC reset synchroniser's first stage, which crossings and the own scan
  check both reject.

A trial ran the ECO once more on top-11's final database with the shift constraints
(top-11-shift-eco in the run table). Shift hold then met at every corner (+0.007 ns), but the
full reroute moved functional setup to -0.524 ns, because that round saw the shift constraints
alone. Shift hold belongs in the same repair round as the functional checks.

Not run on top-11: the stricter antenna deck.
