Cluster clock tree and skew schedule (bc-6)
===========================================

Tree buffers
------------

The first tree was built with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}``. The
builder characterised with the largest buffer and used it almost everywhere:

.. code-block:: text

   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   sg13g2_buf_16 2653 (119,385 um2)

That is 14% of the placed cell area for 7,643 flops. We dropped the 16-drive buffer from the
list (keeping it as root buffer) and compared three settings on the same placed database,
each a separate tree run at 4 threads. Latency is from ``report_clock_latency`` at slow with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - buffers, distance, leaf diameter
     - latency (ns)
     - spread (ns)
     - cell area (um2)
   * - bc-6a
     - 4/8/16, none, 60 um
     - 1.89 to 2.55
     - 0.65
     - 1,004,822
   * - bc-6b
     - 4/8, 100 um, 60 um
     - 1.99 to 2.75
     - 0.76
     - 952,377
   * - bc-6c
     - 4/8, 200 um, 60 um
     - 1.66 to 2.39
     - 0.73
     - 947,451
   * - bc-6d
     - 8, 200 um, 100 um
     - 1.67 to 2.35
     - 0.68
     - 931,270
   * - bc-6e (kept)
     - 4/8, none, 60 um
     - 1.56 to 2.24
     - 0.68
     - 946,059

A fixed buffer distance only added buffers along the H-tree branches (seven levels
where five served), so bc-6e leaves it out. Its maximum of 2.24 ns is within the 2.7 ns
partition limit. The spread of about 0.68 ns comes from the clock gates: the loop engine's
gated registers arrive earliest (1.67 ns) and the dump registers latest (2.24 ns). The builder
balanced the ungated registers with five delay buffers ahead of their tree.

Skew schedule
-------------

The schedule is ``constraints/beam_cluster.skew`` and ``flow/skew.tcl`` applies it. Offsets
count from the mean latency of the unscheduled registers (1.95 ns at slow).

* Accumulators (late). One to three delay cells ahead of each of the eight bank gates reach
  +0.533 ns at slow and +0.227 ns at fast, against +0.50 and +0.23.
* SRAMs (early). The tree puts the SRAM clock pins at 1.96 and 2.11 ns, near the mean. The
  first try moved each pin to the nearest tree net that switched early enough. That net was
  1,208 um away, and the unbuffered wire left the SRAM only 0.34 ns early. A chain of
  8-drive buffers every 250 um from the clock port reached -0.54 ns. 16-drive buffers every
  400 um reached -0.84 ns from the root buffer's net for one SRAM and -0.80 ns from the port
  for the other. The port enters on the north edge, 1,100 to 2,000 um from the SRAM pins, so
  the plan's -0.90 ns is out of reach without moving the clock pin. We set the intent to
  -0.80 ns at slow and -0.34 ns at fast (the chain's ratio of fast to slow delay).

.. code-block:: text

   pins                                      slow achieved   fast achieved
   u_history/u_macro/A_CLK                 -0.800   -0.835  -0.340   -0.344
   u_loopstate/u_macro/A_CLK               -0.800   -0.743  -0.340   -0.316
   g_lane*.u_correlator/g_bank*.stored*/CLK  0.500    0.533   0.230    0.227

These are placement estimates. The offsets on the routed layout are measured by the
schedule check in ``make signoff``.

Scan enable
-----------

After the tree, with the SDC read again, the worst setup path ran from ``scan_en`` to the
test enable of the dump clock gates:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_dump/g_beam[5].u_dump_gate/u_gate
   -1.950   slack (VIOLATED)

The port budget of 4.0 ns from the mean arrival leaves nothing for a 7,600-flop enable tree
into gates clocked 1 ns ahead of the registers. The cluster's functional mode now holds
``scan_en`` low, as the top's does, and the shift mode times it. The flow leaves the port free
from repair onward (``flow/scan_enable.tcl``) with setup from it cut, so the enable tree is
buffered to the fanout limit and the shift paths get hold repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
   * - tree (SDC from before the tree)
     - -1.018
     - -79.4
     - -1.896
     - 933,638
   * - skew, SDC read again
     - -0.586
     - -37.0
     - -0.341
     - 933,899
   * - repair
     - +0.051
     - 0
     - +0.025
     - 956,976
   * - global route
     - +0.025
     - 0
     - -0.010
     - 958,451

Global route had no overflow, with Metal2 at 73% and Metal3 at 64% of their derated
resources. Antenna repair left no violation after four rounds (236 at the first).
