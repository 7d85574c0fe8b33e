Pennywort-CPT plan
==================

Pennywort-CPT tracks the carrier phase of 32 LEO beams for the receiver's timebase. It is built
in IHP SG13G2 and runs at 137.5 MHz. Complex 8+8-bit ADC samples arrive at 32 MS/s on
``clk_adc``, cross into ``clk_core`` through an asynchronous FIFO and are sent to four identical
beam clusters (``beam_cluster``, instances ``u_cluster0`` to ``u_cluster3`` from west to east).
Each cluster correlates each sample against the replicas of its eight beams. After every epoch
strobe it runs a carrier loop, a code loop, a cycle-slip check and a measurement step for each
beam. The top level (``cpt_top``) holds the logic common to all four:

* the ADC sample FIFO and the sample sequencer that feeds all four clusters,
* the host inbound FIFO and the configuration-packet decoder,
* the dynamics interpolator with its two knot tables, which writes each beam's aid words,
* the measurement packer, which fills the two-port measurement FIFO towards ``clk_host`` and
  sends the phase-offset record to the timebase.

What is seen at the ports and registers, with its formulas, is specified in *Pennywort-CPT
interface*. The findings of the design review and their fixes are listed in *Pennywort-CPT
design review*.

Data flow
---------

Samples enter on the west edge and are written into a 16-word FIFO of flops on ``clk_adc``. The
sample sequencer on ``clk_core`` reads one sample per slot group, and ``smp_*`` is driven to all
four clusters straight from the FIFO storage through the read mux, which is selected by the
registered read pointer. Each cluster registers the sample at its north pins and runs it through
two correlator lanes. Raw sums, phase and code state are captured at the closing group of each
epoch. The loop engine then walks the eight beams, writes their staged NCO words and sends one
record per beam on ``meas_*``.

Configuration arrives as packets on the north host link. The decoder checks and stages each
packet, and a single arbiter shares the cluster configuration bus between the decoder, the
interpolator's aid pairs and the stop-all broadcast. Records leave through the packer into the
measurement FIFO and out on ``host_out_*``. Each tracked beam record also yields one
``tb_phase`` word on the east edge.

Throughput
~~~~~~~~~~

One sample every four ``clk_core`` cycles gives the capacity:

* 137.5 MHz / 4 = 34.375 MS/s against 32 MS/s in, so the read side has 7.4% in hand.
* Per 1 ms epoch this is 34,375 slot groups for 32,000 samples and one epoch group.

Because the read side is faster than the write side, the ADC FIFO holds only the crossing
latency. A written sample is visible to the read side after at most three ``clk_core`` cycles
(sampling edge and two synchroniser stages), then waits at most four cycles for a free group, and
an epoch group can delay it by four more. That is 11 cycles, or 80 ns, which is under three ADC
samples, so 16 words leave 13 words of margin. The FIFO can overflow only if ``clk_core`` is
slow or stopped.

Sample slots and pipeline
-------------------------

The timebase corrects a fixed sample-to-dump delay, so the delay must be the same for all beams
and is limited to five ``clk_core`` register stages, port registers included. The first
``clk_core`` register that holds a sample is the cluster's port register. The top has no
broadcast register on this path.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - lane 0 beam
     - lane 1 beam
   * - 1
     - cluster port register (``smp_i``, ``smp_q``, ``smp_valid``, ``epoch``)
     -
     -
   * - 2
     - slot 0 accumulators
     - 0
     - 4
   * - 3
     - slot 1 accumulators
     - 1
     - 5
   * - 4
     - slot 2 accumulators
     - 2
     - 6
   * - 5
     - slot 3 accumulators
     - 3
     - 7

In each slot the held sample is multiplied by the beam's replica (8-bit sample by 6-bit signed
table value), the early, prompt and late chips are applied and the six products are added into
30-bit saturating accumulators in a single cycle. Partial products and the old sum go through one
carry-save tree and a single carry-propagate adder. The replica and chips for each slot wait in a
register before the slot starts, so no NCO logic is on this path. It is still the cluster's
longest single-cycle path, and we give it a late clock offset (see Scheduled offsets).

The NCO bank is one ring of four beam states per lane. A beam's state passes the adders once
every four cycles, so each wide add (phase 48 bits, frequency 48 bits, code fraction 32 bits) is
split over two ring stages with a registered carry, and the load mux sits at the ring entry. This
removes the one-cycle recurrence of the NCO update and keeps each lane's sine and cosine lookup
on its own ring, with no fan-out across lanes.

The loop engine is sequential and clock-gated when idle. It has priority on both cluster SRAMs,
so the cycle at which each beam's staged words are written does not depend on host traffic. Its
walk must end before the next closing group. We aim for a walk under 2,000 cycles and the
interpolator's 32 aid computations also under 2,000 cycles, so both fit within the minimum epoch
of 4,096 cycles with room for ``cfg_ready`` and ``meas_ready`` stalls.

Memories
--------

All eleven memories are kit macros from the IHP SRAM library, each behind a wrapper
(``cpt_sram_256x64``, ``cpt_sram_64x64``, ``cpt_sram_2p_256x32``).

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - size (um)
     - clock
     - place
   * - ``u_cluster*/u_history`` (x4)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - ``clk_core``
     - cluster west side, south, rotated, pins east
   * - ``u_cluster*/u_loopstate`` (x4)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - ``clk_core``
     - cluster east side, south, rotated, pins west
   * - ``u_dyn_table0``, ``u_dyn_table1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - ``clk_core``
     - top, north edge, R0, pins south
   * - ``u_meas_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A ``clk_core``, B ``clk_host``
     - top, north-east, R0, pins south

Word maps at ``LANES`` = 2:

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - contents
   * - history
     - {beam[2:0], E mod 32}
     - bits 47:0 the repaired measured phase ``m``
   * - loop state
     - {beam[2:0], word[2:0]}
     - word 0 and 1 aid parity 0 and 1 ({rate, Doppler}), word 2 {``acc1``, ``acc2``},
       word 3 {``IPprev``, ``QPprev``, ``offset``, 0}, words 4 to 7 unused
   * - knot table t
     - 16 (n mod 16) + j for beam n of table n / 16
     - {R[63:32], D[31:0]}
   * - measurement FIFO
     - low 8 bits of the 9-bit write and read pointers (Gray coded across the crossing)
     - record words

The wrappers tie A_DLY and B_DLY to 1, all BIST inputs to 0 and the bit masks to all ones. Each
address, control and write-data bit comes straight from a register beside the macro's pin edge,
and read data is captured by registers beside the DOUT pins, so logic sits only between those
register rows.

The kit characterises its fast SRAM views at 1.32 V and -55 C, not at -40 C. We use the -55 C
views in the fast corner at -40 C, as they are the nearest that the kit provides. Timing at the
macro pins in that corner is therefore 15 C colder than the standard cells around it.

The measurement FIFO holds one epoch of records: 32 beams x 7 words + 3 status words = 227 of
256 words. The host side hands out one word every third ``clk_host`` cycle, so the host drains that in
227 x 60 ns = 13.6 us, inside the shortest epoch (4,096 x 7.2727 ns = 29.8 us).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - tree
   * - ``clk_core``
     - east
     - 7.2727 ns (137.5 MHz)
     - func
     - placed trunk to the band centre, a tap at each cluster's clock pin, top leaves
   * - ``clk_adc``
     - west
     - 31.25 ns (32 MHz)
     - func
     - small local tree at the west end of the band
   * - ``clk_host``
     - north
     - 20 ns (50 MHz)
     - func
     - small local tree beside the host pins and the FIFO's B port
   * - ``clk_scan``
     - north
     - 40 ns (25 MHz)
     - shift
     - through the three root muxes onto all trees

There are two modes. In ``func`` the three functional clocks are asynchronous to each other and
``test_mode`` is 0. In ``shift`` ``test_mode`` is 1 and a clock mux at each domain root
(``u_clkmux_core``, ``u_clkmux_adc``, ``u_clkmux_host``) selects ``clk_scan``. The kit has no
dedicated clock mux, so the wrapper ``cpt_clock_mux`` uses ``sg13g2_mux2_1``. The cluster's
``clk_core`` pin receives the muxed core clock and is named ``clk_scan`` in the shift mode
constraints.

Clock gates are the kit's scan gate (``sg13g2_slgcp_1``) behind ``cpt_clock_gate``, with its
test enable on ``scan_en``. The accumulator banks are gated per slot and the loop engine is gated
when idle.

The crossings are the ADC FIFO, the host inbound FIFO, the measurement FIFO and single-bit
synchronisers (``cpt_sync_bit``, two flops with nothing between them). Each crossing is bounded
with ``set_max_delay -ignore_clock_latency`` and a false hold path. The one crossing that is not
a synchroniser is the FIFO storage to the clusters' ``smp_*`` port registers. An entry is written
at least two ``clk_core`` cycles before its write pointer reaches the read side, so we bound this
path to one ``clk_core`` period.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Targets at the slow corner:

* inside a cluster, at most 2.7 ns from its ``clk_core`` pin to any register,
* through the hierarchy, at most 5.1 ns from the top's ``clk_core`` pin to any cluster register,
  which leaves the trunk 5.1 - 2.7 = 2.4 ns,
* a working target of 4.3 ns through the hierarchy, so the trunk has about 1.6 ns when the
  cluster uses its whole 2.7 ns.

The working target keeps the chip's balancing small, because the chip clocks its timebase and
host logic at the block's mean arrival (see Timing budgets). The trunk runs about 1.6 mm from the
east pin to the band centre and about 1.2 mm on to the farthest tap at ``u_cluster0``.

Skew stays within 0.6 ns per domain, apart from scheduled offsets. The top's registers are
balanced to the clusters' unscheduled registers: the top's tree stage measures their mean
latency on the routed cluster, leaving out the registers that the cluster's schedule moves
(with the accumulator banks counted, the mean read 0.10 ns late, and the routed top's registers
sat 0.09 ns after the clusters', runs bc-9 and top-12). The tree builder balances gated
branches against free ones coarsely: routed, the loop engine's gated registers sat 0.24 ns
ahead of the cluster's mean (run bc-9). So the ECO, on extracted parasitics, puts delay cells
ahead of each clock gate whose registers lie more than 0.1 ns ahead of their clock's mean,
until they meet it. Registers on port paths stay close to the mean arrival, so no offset is
scheduled on them.

Shift-mode balance
~~~~~~~~~~~~~~~~~~

In shift every domain takes ``clk_scan`` through its clock mux, so the ADC, host and core
registers of the top meet as one clock. The ADC and host trees are far shorter than the core's
trunk and clusters: at run top-9 the ADC FIFO's registers clocked 1.7 ns ahead of the core's
mean, which failed shift hold by 2.1 ns and the 1.2 ns port skew of ``clk_scan``. The top's
tree stage puts delay cells ahead of the ``clk_scan`` input of the ADC and host muxes until each
domain's mean meets the core's, measured at slow. The functional clocks never pass through
them. On top-9's placement it took ten cells and left the ADC and host means 0.033 and 0.030 ns
after the core's (estimates). Hold is then repaired in shift as well, after the functional
repair, with ``scan_en`` left free.

Scheduled offsets
~~~~~~~~~~~~~~~~~

An offset is at most 1.0 ns, has a written reason, and is applied after the tree by a script:
``insert_buffer -load_pins`` for a late offset, an upstream tap plus trim for an early one.
The skew stage works on placement estimates, and routed offsets moved from them by up to
0.17 ns (``u_dyn_table1``, run top-12). So the stage aims each early tap 0.25 ns ahead of its
intent and makes up the rest with delay cells, and the ECO trims every offset on extracted
parasitics: it resizes those cells one at a time while that brings the offset nearer its
intent, and adds a delay cell beside a pin still more than 0.06 ns early. At the top the ECO
times the SRAM clocks with the cluster's timing model, which read two of them 0.09 ns later
than the top timed flat through the clusters (run top-19: -0.809 against -0.901 ns). Their
skew chains start on the net that also drives a cluster's ``clk_core`` pin, where the model
puts the pin's load as one lumped capacitance. So a last stage at the top, after the patch
rounds, times the top flat with the own skew schedule check, takes the difference from the
model's reading as the model's error at each pin, and resizes the pin's delay cells against
the intent less that error, keeping 0.05 ns of setup on the SRAM's read paths and 0.02 ns of
hold at its inputs at fast. The
schedule lists each offset's clock pin, the path it serves and its intended and achieved value at
slow and at fast. Each achieved value must lie within 100 ps of its intent. The offsets are made
of kit buffers, whose delay at fast is about 0.45 of that at slow (``sg13g2_buf_4``, 0.108 ns
against 0.051 ns at light load), so the fast intent is 0.45 times the slow one.

The starting set:

.. list-table::
   :header-rows: 1

   * - clock pins
     - direction
     - intent slow
     - intent fast
     - path served
   * - each SRAM clock (``A_CLK``, and ``B_CLK`` of ``u_meas_fifo``)
     - early
     - 0.90 ns
     - 0.40 ns
     - hold at the SRAM inputs, and the read path
   * - accumulator banks of both lanes (and dump registers loaded from the same adder)
     - late
     - 0.50 ns
     - 0.23 ns
     - sample to accumulator

Loop-engine register rows get an offset only where a timing report shows that a path needs it,
and each one is added to the schedule with its reason.

The SRAM offset comes from the kit's Liberty for RM_IHPSG13_1P_256x64_c2_bm_bist and
RM_IHPSG13_1P_64x64_c2_bm_bist. We take ``sg13g2_sdfrbpq_1`` as the register beside the pins, with
a clock-to-output of about 0.40 ns at slow and 0.17 ns at fast.

* Input hold at slow. DIN needs up to 1.05 ns (ADDR 0.85 ns). With 0.05 ns uncertainty and 5%
  early derate, 1.05 + 0.05 - 0.95 x 0.40 = 0.72 ns is missing without an offset. With 0.90 ns
  early the slack is +0.18 ns, less 5% of the offset, so about +0.13 ns.
* Input hold at fast. DIN needs up to 0.42 ns (ADDR 0.34 ns), so 0.42 + 0.05 - 0.95 x 0.17 =
  0.31 ns is missing. The offset of 0.40 ns leaves +0.09 ns, or about +0.07 ns after derate.
* Input setup. The WEN and MEN setup is at most 0.45 ns at slow (ADDR and DIN setups are
  negative), so the registers beside the pins have 7.27 - 0.22 - 0.90 - 0.45 - 0.40 = 5.3 ns to
  spare.
* Read path at slow. Access is 5.15 to 5.46 ns over the table's slew and load range, or
  5.46 x 1.05 = 5.73 ns derated. With a capture setup of about 0.35 ns and a short wire, the
  slack is 7.27 - 0.22 - 5.73 - 0.35 = 0.97 ns without the offset and 1.87 ns with it.

The two-port FIFO is slower (5.25 to 5.57 ns), but it is read on its B port in ``clk_host``,
which has 20 ns, so its clocks are early only for input hold. Its ``B_CLK`` now stands in the
schedule at 0.00 ns against the host registers' mean: the tree builder put the macro 0.77 ns
ahead of them (run top-9), which broke the 0.6 ns skew of ``clk_host``, and the read port needs
no early clock. On top-9's tree the skew stage brought it to +0.006 ns at both corners. The early clock turns about 150
SRAM input pins per cluster from hold-buffer work into positive slack at both corners, which
keeps the hold-buffer area well inside its budget.

The accumulator offset buys 0.50 ns for the slot's multiply-accumulate. An accumulator feeds
only its adder, which sees the same offset at both ends, and the dump capture, which is a
short mux path. The cost is 0.50 ns (0.23 ns at fast) more hold on paths from unshifted
registers into the accumulators, mainly the slot controls and the restart to zero, which may need
a few hold buffers.

Resets
------

Each domain has a reset (``rst_core_n``, ``rst_adc_n``, ``rst_host_n``) with a synchroniser
(``cpt_reset_sync``) at each level, and each cluster synchronises ``rst_n`` again. A reset is
asserted asynchronously and released through two synchronous stages. In ``test_mode`` the
synchronised reset is bypassed, so shift is undisturbed. Each side of a crossing also brings the
other side's raw reset in through a synchroniser of its own, so both sides are held in reset
while either reset is asserted. What each reset alone does at the ports is given in
*Pennywort-CPT interface*, Resets.

All clocks must run while a reset is held. The minimum length is set by the slowest crossing
that a reset must clear, ``clk_adc`` to ``clk_core``. Allowing for a synchroniser that takes one
extra cycle to resolve, each direction takes four cycles of the receiving clock:

* far side enters reset: 4 x 31.25 ns = 125.0 ns (for ``rst_core_n``, seen by the ADC side),
* the far side's cleared pointer reaches the near side while it is still in reset:
  4 x 7.27 ns = 29.1 ns,
* total 154.1 ns. The host crossing takes 4 x 20 + 4 x 7.27 = 109.1 ns.

We specify 250 ns, eight ``clk_adc`` cycles, which is 1.6 times the worst case. The testbench
uses that length.

Timing budgets
--------------

Setup is checked at slow (1.08 V, 125 C) and hold at slow and fast (1.32 V, -40 C), with
extracted parasitics and 5% OCV early and late, in both modes. Uncertainty is 220 ps for setup
and 50 ps for hold. The ``clk_core`` period is 1 / 137.5 MHz = 7.2727 ns, so a register-to-register
path has 7.2727 - 0.22 = 7.05 ns before derates.

Port budgets count from the mean clock arrival at the block's registers (``at_mean_arrival``),
not from the clock pin. The integration notes give the block's mean ``clk_core`` latency at slow
and fast, and the chip clocks its timebase and host logic at that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside (less 0.22 ns)
   * - ``tb_epoch`` in
     - ``clk_core``
     - 3.6 ns
     - 3.45 ns to the port register
   * - ``tb_phase``, ``tb_phase_valid`` out
     - ``clk_core``
     - 2.9 ns
     - 4.15 ns from the register
   * - ``host_in_*`` in
     - ``clk_host``
     - 10 ns
     - 9.78 ns
   * - ``host_out_*``, ``host_in_ready`` out
     - ``clk_host``
     - 8 ns
     - 11.78 ns
   * - ``adc_*`` in
     - ``clk_adc``
     - 14 ns
     - 17.03 ns
   * - cluster inputs and outputs
     - ``clk_core``
     - 4.0 ns
     - 3.05 ns

Counted from the pin instead, a 5.1 ns tree plus about 0.4 ns clock-to-output would leave
``tb_phase`` 1.1 to 1.7 ns short of its 2.9 ns output delay, which is why the mean arrival is the
reference.

The cluster budget is part of the project's configuration, not a locked limit. Each input is
registered at the pin and each output driven from a register, so the cluster needs far less than
its 3.05 ns. The top has the 4.0 ns outside the cluster for its register, the buffered wire
across the band and the cluster's input pin. The longest such wire runs from the sample read mux
near the band centre to the pin row of ``u_cluster0`` or ``u_cluster3``, about 1.2 mm along the
band. The flat timing script checks the whole register-to-register path across the boundary
against one period.
The epoch strobe and the sample bus reach all four clusters in the same cycle.

Hold buffers stay under 8% of the standard-cell area of each level at the fast corner. At the
estimates below that is 0.08 x 595,000 = 47,600 um2 in a cluster and 0.08 x 252,000 =
20,200 um2 at the top.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

Before routing the flow estimates each wire from per-layer resistance and capacitance. The
platform's figures read Metal5 capacitance at 42% of what sign-off extracts, and at run bc-6
the flow's global-route estimate showed +0.025 ns where sign-off read -1.142 ns. The figures
are now fitted by least squares to sign-off's slow-corner extraction (the kit's rules, with
capacitance scaled by 1.12) of each level's last routed layout, net by net, from each net's
routed length on every layer and its via count.

.. list-table:: Fitted wire figures, slow corner (cluster from run bc-7, top from run top-9)
   :header-rows: 1

   * - layer
     - cluster (ohm/um, fF/um)
     - top (ohm/um, fF/um)
   * - Metal2
     - 0.575, 0.176
     - 0.521, 0.196
   * - Metal3
     - 0.473, 0.176
     - 0.442, 0.205
   * - Metal4
     - 0.456, 0.184
     - 0.500, 0.175
   * - Metal5
     - 0.469, 0.204
     - 0.445, 0.244
   * - via cut
     - 18.3 ohm
     - 18.7 ohm

The resistances agree with the technology LEF's sheet figures within 12%, and a via cut with
its 20 ohm. The fit misses the total capacitance by 12% net by net. The fast corner takes the
same figures with capacitance scaled by 0.88 / 1.12, as sign-off's extraction does.

Floorplan
---------

The floorplan is derived from the register list. The first synthesis replaces these estimates
(see Measured at first synthesis), and the outline is fixed at RTL freeze.

Cluster registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - calculation
     - flops
   * - accumulators
     - 8 beams x 6 x 30 bits
     - 1,440
   * - raw dump values
     - 8 x 6 x 30
     - 1,440
   * - NCO state
     - 8 x 192 (48 + 48 + 20 + 32 + 32 + 10 + 2)
     - 1,536
   * - staged NCO words
     - 8 x 100 (48 + 20 + 32)
     - 800
   * - captured phase and code
     - 8 x 64 (48 + 10 + 6)
     - 512
   * - SRAM register rows
     - address, control, write and read data of two macros
     - 280
   * - port registers
     -
     - 100
   * - loop engine and configuration
     -
     - 600
   * - total
     -
     - 6,708

Cluster area
~~~~~~~~~~~~

Every flop is a scan flop, at 55 to 64 um2 each. The kit's smallest scan flop
(``sg13g2_sdfrbpq_1``) is 63.5 um2, so we size on the upper figure.

* flops: 6,700 x 64 = 428,800 um2 (368,500 um2 at 55 um2),
* other logic: the earlier estimate's 12,400 logic cells at about 10.5 um2 = 130,000 um2, plus
  read muxes for the dump and capture registers, 30 x 47 + 64 x 7 = 1,858, so about 2,000
  ``sg13g2_mux2_1`` at 18.1 um2 = 36,000 um2,
* cells: 6,700 + 14,400 = 21,100, with 595,000 um2 of cell area,
* SRAM: 784.48 x 118.78 + 784.48 x 64.36 = 143,700 um2,
* area at 56%: (595,000 + 143,700) / 0.56 = 1,319,000 um2.

The top keeps the earlier estimate, as the additions of the specification sit in the clusters:

* cells: 12,000 x 21 um2 = 252,000 um2,
* SRAM: 2 x 93,180 + 702.83 x 136.97 = 282,600 um2,
* area at 56%: (252,000 + 282,600) / 0.56 = 954,700 um2.

Utilisation at each level is its cells and SRAMs over its area. For the top that area is
the band, the core less the cluster outlines and the plain channels.

Outline
~~~~~~~

The four clusters sit in one row along the south edge with 20 um plain channels between them, and
the top band lies above them across the full width. With cluster width w and height h, core width
W and height H, and band height b:

* W = 4w + 3 x 20, w x h = 1,319,000, W x b = 954,700, W = 1.6 H,
* which solves to w = 780 um, h = 1,690 um, W = 3,180 um, b = 300 um, H = 1,990 um,
* W / H = 3,180 / 1,990 = 1.60.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cluster
     - 780 x 1,690 um
   * - top band
     - 3,180 x 300 um
   * - core
     - 3,180 x 1,990 um

Placement
~~~~~~~~~

The SRAMs are 784.48 um long, more than a cluster is wide, so each cluster's two SRAMs stand
rotated as vertical strips in its southern 800 um. The history memory is against the west side
with its pins facing east, and the loop-state memory against the east side with its pins facing
west. That leaves 780 - 118.8 - 64.4 = 597 um between the strips for the loop engine. The lanes,
NCO rings and port registers fill the northern 890 um next to the pins, so data flows from north
to south. The broadcast sample bus meets only the northern part and never has to cross a strip,
whose Metal1 to Metal4 are blocked.

Placement finds this arrangement without a region. At run bc-8-free the loop engine filled the
strip between the SRAM columns, the NCO rings lay above it and the lanes and dump registers to
the north. A region that held the engine to the strip made placement worse (placed WNS -2.890
against +0.019 ns), because it spread the engine over the whole strip at the placer's uniform
density. Every switching SRAM input is driven by a buffer beside its pin, since the SRAMs allow
0.595 ns edges at slow and a long net into ``A_DIN`` reached 1.0 ns at run bc-7.

In the top band the three SRAMs line the north edge in R0 with their pins facing south into the
logic. The sample bus, configuration bus and measurement ports run along the band and cross no
SRAM. The sample FIFO's read side sits near the band centre, above the gap between ``u_cluster1``
and ``u_cluster2``. The 2,272 um of SRAM leave 908 um of the north edge free, and the band has
300 - 137 = 163 um of logic rows under the tallest macro.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - signal pins
     - span
   * - cluster
     - north
     - 111 (all ports)
     - 780 um
   * - top
     - west
     - 19 (``adc_*``, ``clk_adc``, ``rst_adc_n``)
     - west end of the band, 300 um
   * - top
     - north
     - 113 (``host_*``, ``clk_host``, ``rst_host_n``, scan and ``test_mode``)
     - between the SRAMs, 908 um
   * - top
     - east
     - 68 (``tb_*``, ``clk_core``, ``rst_core_n``)
     - east end of the band, 300 um

Routing and power
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power grid
     - supply pins
   * - cluster
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps (east-west), TopMetal1 straps (north-south)
     - TopMetal1
   * - top
     - Metal1 to TopMetal1, TopMetal1 in the band only
     - Metal1 rails, TopMetal1 straps in the band and channels, TopMetal2 straps (east-west) over
       the whole core
     - TopMetal2

The rotated SRAMs' Metal4 supply stripes run east-west, so the cluster's TopMetal1 straps cross
them and connect through via stacks to Metal5. The top's TopMetal2 straps join each cluster on
its TopMetal1 pins. TopMetal2 runs east-west only, and the cluster halos cut every core strap
over the clusters, so a TopMetal1 strap pair in each of the three channels also joins the band's
straps to those over the clusters (run top-2 in the run table). Without them each supply net was
in two pieces.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um
(the kit's rule TM2.bR), in straps and rings alike. Each grid line stays within the DC limits of
the kit's technology LEF (Metal1 1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um,
TopMetal2 16 mA/um). The 3% static IR-drop budget is split 1.5% to each level, since the drops
add. Strap widths and pitches are set from the static IR analysis of the first placed database,
with the activity of the workload run.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below replace the estimates above once the first synthesis has run. The floorplan is
then re-derived from them.

Runs: bc-5 (cluster synthesis, floorplan and placement) and top-5 (top synthesis, floorplan and
placement), recorded in the run table. The cell counts and cell areas of both levels are from
run bc-7-syn1, whose synthesis flattens the register-free modules. The outlines are still
those of bc-5 and top-5. The cell counts are those of the flow's hierarchical synthesis with
ABC's buffers left out. A flat synthesis of the same cluster RTL with Yosys's default ABC script
gives 29,899 cells and 597,000 um2 before scan, so most of the difference to the estimate is in
how the flow maps the hierarchy, not in the registers.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - cluster flops
     - 6,700
     - 7,643
   * - cluster cells
     - 21,100
     - 39,431
   * - cluster cell area (scan flops)
     - 595,000 um2
     - 767,500 um2
   * - top cells (own)
     - 12,000
     - 13,793
   * - top cell area
     - 252,000 um2
     - 237,700 um2
   * - cluster outline (die)
     - 780 x 1,690 um
     - 877.9 x 1,973.2 um
   * - top die
     - 3,180 x 1,990 um
     - 3,591.8 x 2,260.4 um (1.59:1)

The cluster grows with the register count and the engine's datapath. Its 7,643 flops take
374,000 um2 before scan, about half of the cell area.

Correlator lanes
----------------

The parameter ``LANES`` sets the correlator lanes per cluster, and each lane serves four beams.
The RTL supports 1 and 2 with the fixed memories. At ``LANES`` = 1 a cluster correlates beams 0
to 3 only and the memory maps stay as they are.

We set ``LANES`` = 2. A flat synthesis of the cluster gives 21,139 cells at ``LANES`` = 1 and
29,899 at 2, so one lane would come nearer the 17,000-cell estimate, but the array would then track
16 beams, not 32. Two lanes is the only value that keeps the function, and the size is reported
above as it stands.

Three lanes do not fit. With 12 beams per cluster and 48 in all, the fixed memories would need:

* history: 12 x 32 = 384 words against 256,
* loop state: 12 x 8 = 96 words against 64,
* knots: 48 x 16 = 768 words against 2 x 256 = 512,
* records: 48 x 7 = 336 words per epoch against a 256-word FIFO.

Three lanes would need the next kit macros and a new floorplan. That is an architecture change
with its own review, taken up only if the first synthesis at 2 lands far under size. No bench
overrides the parameter.

Scan
----

Every flop is a scan flop. Chains are stitched after synthesis.

* Each cluster has four chains, all on ``clk_core``, of about 6,700 / 4 = 1,680 flops. One load
  at 25 MHz takes 1,680 x 40 ns = 67 us.
* The top has four chains of its own: chain 16 on ``clk_adc``, 17 on ``clk_host``, and 18 and 19
  on ``clk_core``.
* No chain crosses a domain, so no lockup latch is needed.
* No chain ends on a synchroniser's first stage. That flop captures an asynchronous value, which
  would reach ``scan_out`` with no stage to settle in. A reset synchroniser's first stage has its
  D tied high, and the stitching step takes such a flop for a first stage too: at runs bc-8 and
  top-11 chains 2 and 16 ended on one, and crossings failed.
* No chain ends on a flop without a reset, so ``scan_out`` stays low while the test-mode resets
  hold the chains clear, as it does in the RTL. At run top-9 chain 16 ended on an ADC FIFO
  storage flop, and the bench's shift run under reset failed on the routed netlist.
* Each chain runs along the longer side of its strip of flops: south to north in a cluster's
  tall strips, west to east in the top's band. Ordered by y, the band's chains crossed the
  band at nearly every link, and global routing overflowed at the second table (runs band-1
  to band-4 in the run table).

The chain numbering at the top ports is given in *Pennywort-CPT interface*, Top level ports.

Verification
------------

The specification and a Python reference model come before the RTL. The model is bit-exact at the
sample, dump and record level and follows *Pennywort-CPT interface* step by step.

The self-checking top-level testbench is written from the specification by someone other than
the RTL's author. It drives only the top's ports, runs short epochs of at least 4,096 cycles and
compares each record word and ``tb_phase`` word with the model. Its runs cover:

* the sustained workload at the nominal clocks with all 32 beams tracking, which also gives the
  activity for power,
* capacity, with the ADC side saturated, printing ``FIGURE cycles_per_sample``, which must be
  4.0 or less,
* each reset alone, all together, mid-traffic, at the minimum length of 250 ns, from a random
  start state, in each cycle of a transfer between clocks, and with an access in the first cycle
  after each reset ends,
* malformed packets, host back-pressure past an epoch and a cycle slip,
* each case of the design review.

Sign-off runs the bench on the RTL and the netlists, with coverage and mutants. Surviving mutants
get better tests.

The project's scripts cover what the sign-off command does not measure. Each one fails when its
input is missing or its tool does not run.

.. list-table::
   :header-rows: 1

   * - script checks
     - limit
   * - scan shift simulation through each chain of the scan-inserted netlist
     - each bit comes out as shifted in
   * - four-state simulation (Icarus) after reset
     - no control output unknown
   * - flat timing of the top with its clusters
     - setup and hold met at slow and fast across the boundary
   * - utilisation per level
     - 56% or less
   * - channels between clusters
     - 20 um or less
   * - ``clk_core`` insertion delay at slow
     - 2.7 ns in a cluster, 5.1 ns through the hierarchy
   * - skew per domain, scheduled offsets aside
     - 0.6 ns or less
   * - offset schedule
     - each offset at most 1.0 ns with a reason, achieved within 100 ps of intent at slow and fast
   * - hold-buffer area per level at fast
     - under 8% of standard-cell area
   * - TopMetal2 spacing
     - 5 um where a line is wider than 5 um and the run is over 50 um
   * - current density in the grid
     - within the LEF's DC limits

Clock gates in reset
~~~~~~~~~~~~~~~~~~~~

The gate-level runs start every variable at random or at all ones, while the RTL bench starts
at zero. A flop written as ``always_ff @(posedge gclk or negedge rst_n)`` acts only on an edge in
simulation. When a reset synchroniser powers up low, its output never falls, and a flop behind a
clock gate that is shut during reset keeps its power-up value. In silicon, and in the netlist
simulation, the reset is a level and clears it. We therefore hold every clock gate open while its
domain's reset is asserted (``| ~rst_n`` in the gate's enable), so that those flops take their
reset on the clock edges of the reset period.

Equivalence cannot catch a gate that breaks this rule. It proves each register's next state,
clock and reset from matching start states, the power-up state is outside it, and at the top the
clusters are black boxes with their own proof. The RTL and both netlists describe the same
level-sensitive reset, so every proof passes, and only the RTL's simulation differs. The RTL
bench from its zero start does not show it either. We check the rule directly on the RTL of both
levels (``make gate-reset``, about 20 s): with every reset synchroniser's output tied low, the
GATE pin of each kit clock gate must reduce to a constant 1. ``make gate-reset-fails`` takes the
term out of the cluster's dump gates and expects the check to name those 32 gates. Since all
resets are tied low together, a gate opened by another domain's reset would still pass.

Outline at RTL freeze
---------------------

The first routed cluster (run bc-7) ended at 65.4% utilisation, because the floorplan sized
the core at 56% of the synthesised area and scan, the clock tree and repair added 19% to the
cells. The top's cells grew by 29% to global route (run top-7). Sized for 56% after that
growth, with the same rule for the top's 1.6:1 aspect, the outline becomes:

.. list-table::
   :header-rows: 1

   * - item
     - now (bc-7, top-7)
     - at 56% after growth
   * - cluster die (um)
     - 877.92 x 1,973.16
     - 947.52 x 2,131.92
   * - cluster core (um)
     - 869.28 x 1,958.04
     - 938.88 x 2,116.80
   * - top band height above the clusters (um)
     - 298.6
     - 275.9
   * - top die (um)
     - 3,591.84 x 2,294.46
     - 3,870.24 x 2,430.54
   * - top die area (mm2)
     - 8.24
     - 9.41

The figures take the cluster's routed cell area (968,833 um2, sign-off's figure for bc-7)
and the top's cell area at global route (310,725 um2, a flow estimate), each with its SRAMs.
The top band of top-7 is already sized for 56% after growth. Band heights are from the
clusters' north edge to the core's, halos included. The next floorplan applies the cluster's growth the same way.

The locked limits now hold this outline as the largest die of each level (2,020,100 um2 for the
cluster, 9,406,800 um2 for the top). The floorplan sizes each core from its own synthesis with
the measured growth and cuts each side of the derived outline back to the frozen one. The top
takes a growth of 1.34. The cluster's cells grew 1.231 times from synthesis to the patched
layout of run bc-15, which left its 558-row core at 56.02%, so the cluster now takes 1.238: that
gives 560 rows, 938.88 x 2,116.80 um, the frozen outline. The top's core margin is two rows
(7.56 um), so that its band keeps 283.5 um over the taller clusters. With register-free modules flattened before
mapping (run bc-7-syn1), the cluster synthesises to 767,591 um2 of cells and its derived die is
926.40 x 2,075.22 um (1,922,482 um2, run bc-8).
