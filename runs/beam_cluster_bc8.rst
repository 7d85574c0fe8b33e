Cluster run bc-8
================

Run bc-8 rebuilt the cluster from synthesis with eight threads. It brought together the
changes since bc-7:

* register-free modules flattened before mapping (39,431 cells, 767,591 um2 with scan twins);
* the outline derived from that synthesis with 19% growth, 926.40 x 2,075.22 um, under the
  frozen 947.52 x 2,131.92 um;
* wire estimates fitted to sign-off's extraction;
* a buffer beside every switching SRAM input (131);
* Metal5 straps in the grid;
* the ECO that keeps every untouched net's guides and buffers the ports.

Run bc-8 was built to detailed routing by the flow of commit ``b4705bf``, and its ECO by that
of ``cc149c9``. Three later commits touch scripts that
its stages read: the chain order and chain ends in the stitching step (``a8789cc``,
``5f0cba9``) and the top's kept prefix adders in synthesis (``1ed3907``). The cluster's
synthesised netlist, floorplan and global placement under them are byte for byte those of
bc-8 (the same MD5, at eight threads), so its later stages were carried over rather than run
again.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - source
   * - placement
     - +0.042
     - 0
     - -0.546
     - flow estimate
   * - repair
     - -0.258
     - -1.6
     - +0.024
     - flow estimate
   * - global route
     - -0.300
     - -1.9
     - +0.030
     - flow estimate, no overflow
   * - detailed route
     - -0.425
     - -3.5
     - -0.073
     - flow extraction, 0 markers
   * - after the ECO
     - -0.866
     - -35.6
     - met
     - sign-off, slow; 60 of 15,317 endpoints

At bc-7 the same points read +0.066 (placement), -0.846 (routed, flow extraction) and -0.968 ns
(sign-off after the ECO). The routed figure is half what it was, so the fitted wire figures
and the SRAM buffers did what they were for: repair now works on wires close to what is built.

What the ECO left
-----------------

Sign-off's worst path runs from the step register ``u_engine/at[5]`` to
``u_engine/u_mult/a_q[5]``. One cell on it takes 1.6 ns:

.. code-block:: text

   8  333.3740    2.0921    1.6070    4.2304 ^ fanout24191/X (sg13g2_buf_1)

``fanout24191`` is a one-drive buffer that the ECO's electrical repair put on the step
register's fan-out, sized against the estimate of a net that did not exist yet. Once routed,
the net carries 333 fF, which is also the one capacitance miss (at most 300 fF). Every slew
limit is met, the SRAM inputs included (bc-7: 28 pins over, worst 1.004 ns at ``A_DIN[22]``), and
no port reaches logic unbuffered (bc-7: 35).

A second ECO round on the ECO's own result repairs against the routed net. It was started on a
copy of bc-8's final database to measure what it gives; see the run table.

Crossings
---------

Sign-off's crossings check fails on one item:

.. code-block:: text

   fail reset/rst_n: rst_n to u_reset_sync.stage1_n: stage 1 of 2 (u_reset_sync.stage1_n)
   must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2],
   u_reset_sync.stage2_n

Chain 2 ends on the reset synchroniser's first stage. The stitching step keeps a chain off a
synchroniser's first stage only when that flop's D comes from a port or a flop. The reset
synchroniser's first stage has its D tied high, so it was not recognised. At bc-7 the chain
happened to end elsewhere. The stitching step must also treat a flop with a tied D as a first
stage; that changes the cluster's chains, so it waits for the next rebuild.

Not run in this record: the cluster's own timing checks on the ECO's second round, and the
strict antenna deck on anything but bc-8's GDS (runs/antenna_strict.rst).
