Cluster timing after routing (bc-6, bc-6-eco)
==============================================

Sign-off on the first routed cluster
------------------------------------

Run bc-6 closed at +0.025 ns setup with global-route parasitics, but sign-off's extraction
read it 1.14 ns short at slow:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1416 ns, u_engine/at[1]$_DFF_PN0_/Q to
        u_engine/state_addr[0]$_DFFE_PN0P_/D; 56 of 15317 endpoints miss, by 13.73 ns in all
   fail slew/func/slow_1p08V_125C: 37 pins over; worst u_loopstate/u_macro/A_REN 1.215 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_loopstate/u_macro/A_DOUT[24] 183.1 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_g_lane[0].u_nco_ring/g_stage[0].stage_clk/X 16 (at most 8)

Every other check of that run passed: DRC (0), LVS, antennas, routing, the grid, IR drop
(0.04%), power (48.2 mW), gate-level simulation, equivalence, crossings, hold at every corner
(+0.007 ns at fast) and the mutants.

The failing path shows the cause. One-drive cells drive long nets in the loop engine, which
stands between the two SRAM strips and fans out over 800 um:

.. code-block:: text

     5  262.8539    1.6475    1.2761    7.7595 ^ u_engine/_4078_/Y (sg13g2_inv_1)
     1  208.3442    1.0754    0.9639    9.3416 v u_engine/place15678/X (sg13g2_buf_1)

Placement estimates saw these nets far lighter, so neither repair_design nor repair_timing
touched them. The SRAM data outputs likewise drove 183 fF against their 64 fF limit. The
clock tree builder left 16 loads on the first buffer of eight gated trees.

ECO on the routed database
--------------------------

``flow/eco.tcl`` repairs against extracted parasitics (capacitance scaled by 1.12 and 0.88
as sign-off does). Its extraction read -1.289 ns, and repair by sizing alone reached -0.232
ns. Buffering failed on every net (RSZ-0075, makeBufferedNet failed). The incremental reroute
then stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(122.97, 28.685) end=(125.28, 25.62), layer Metal3 on net net418

so the ECO takes up every signal wire and routes again from a fresh global route. That run
routed clean (0 markers, 0 antenna violations), but sign-off read it worse:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow (ns)
     - failing endpoints
     - slew pins over, slow
     - capacitance pins over, slow
     - fanout pins over
   * - bc-6 route
     - -1.142
     - 56
     - 37
     - 11
     - 8
   * - bc-6 ECO
     - -1.395
     - 100
     - 50
     - 13
     - 0

The new routes gave the same weak drivers longer wires (slews up to 3.3 ns), and the SRAM
outputs stayed over their limit because repair_design left the macro-driven nets alone.

Fix in the flow (bc-7)
----------------------

The cause lies before routing, so the fix went there:

* the flow holds data nets to 1.0 ns of slew (``flow/flow_limits.tcl``, not part of the
  sign-off SDC), and repair_design runs with margins of 20% on slew and 50% on capacitance,
* setup is repaired with 0.3 ns of margin after the tree,
* the clock fanout split moved into the tree stage, so the first buffer of each gated tree
  keeps 8 loads.

The ECO stays as the last stage of the flow for what is left after routing.
