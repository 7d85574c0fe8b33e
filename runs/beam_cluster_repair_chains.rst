Cluster placement: repair buffer chains
=======================================

The first placement of the cluster on the full RTL ended at -0.379 ns, short of the
-0.36 ns target. The worst paths all ran from ``u_slot_seq/slot[3]`` into the bank
registers of lane 1, and the report showed why::

    3.337 ^ (sg13g2_buf_1) g_lane[1].u_correlator/g_accumulate[2].u_add/u_adder/rebuffer25881/X
    3.431 ^ (sg13g2_buf_1) g_lane[1].u_correlator/g_accumulate[2].u_add/u_adder/rebuffer25880/X
    ...
    6.199 ^ (sg13g2_buf_1) g_lane[1].u_correlator/g_accumulate[2].u_add/u_adder/rebuffer25854/X
    7.013 ^ (sg13g2_sdfrbpq_1) g_lane[1].u_correlator/g_bank[2].stored[71]$_DFF_PN0_/D
    -0.379   slack (VIOLATED)

``repair_timing`` had strung 28 ``buf_1`` cells in a row on one carry net, which cost
about 2.9 ns, and then gave up (RSZ-0062).

Fix
---

``flow/place.tcl`` now looks for repair buffers that are driven by another repair buffer
after the first ``repair_timing``, removes them with ``remove_buffers`` and repairs again
with ``-skip_buffering``. The buffers are passed as instance objects, because their escaped
names fail the second name lookup inside ``remove_buffers`` (STA-0349, which the make rule
treats as an error).

.. list-table::
   :header-rows: 1

   * - run
     - chained buffers removed
     - setup WNS (ns)
     - setup TNS (ns)
     - cell area (um2)
   * - before
     - none
     - -0.379
     - -57.6
     - 916,292
   * - after
     - 1 to 2
     - +0.019
     - 0.0
     - 927,095

The RTL changed between the two runs as well (about 1% more cells), so part of the gain may
be the RTL's. Both figures are at placement with ideal clocks and estimated wires. Hold is
not repaired at this stage: the worst hold slack (-0.6 ns) is at the loop-state SRAM's data
inputs, which the early SRAM clocks of the skew schedule are meant to cover.
