Pennywort-CPT design review
===========================

The plan was reviewed before design work by reviewers who had no part in it. Each row below is a
fault that they showed with a concrete case, together with its fix and the test or run that
covers it. R1 to R9 come from the review of the plan. R10 to R13 come from a second review of the
specification (*Pennywort-CPT interface*), and their fixes are in the sections named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A broadcast register at the top sat ahead of the cluster port register, so the slot-3 beams
       (3 and 7 of each cluster) reached their accumulators in the sixth stage against a limit of
       five.
     - high
     - No broadcast register. ``smp_*`` is driven from the FIFO storage through the read mux,
       the cluster port register is stage 1 and slots 0 to 3 accumulate in stages 2 to 5.
     - An assertion in the cluster RTL that each beam's sample is in its accumulator five cycles
       after the port register captures it, and the bound on the storage to ``smp_*`` path in the
       functional constraints.
   * - R2
     - The chip clock was tied to every fourth sample. At 7 km/s radial velocity the code drifts
       0.75 samples per 1 ms epoch, the prompt falls to 44% after three epochs and the beam is
       lost.
     - high
     - A code phase and rate per beam in the NCO ring, carrier-aided, with a first-order code-loop
       correction from early minus late each epoch.
     - The ``workload`` run, whose beams 8 to 15 carry that drift over at least ten epochs, prompt power within 1 dB of the
       model and each record equal to the model's.
   * - R3
     - Aid writes reached the loop-state SRAM without flow control while the loop engine read it,
       so beams took old or new aids depending on host traffic and a 32-bit write tore a 64-bit
       word.
     - high
     - Aids double-buffered by epoch parity, 64-bit words assembled before one write, ``cfg_ready``
       on the cluster bus, engine priority on a fixed schedule, a missing aid flagged in the
       record.
     - The ``walk_traffic`` run: traffic during the engine walk gives records equal to the
       model's and to those of the same run without the traffic.
   * - R4
     - A ``clk_host`` reset after 10 of 32 payload words, or a cut packet, left the decoder
       mid-packet so later packets wrote wrong addresses. A reset mid-record left the host a record
       tail with no header.
     - high
     - Header with sync pattern and word count (at most four payload words), check word, packet
       staged and written only after the check, framing cleared on both sides of a crossing by
       either reset, marked record headers, record in progress dropped on reset.
     - The ``reset_core``, ``reset_adc``, ``reset_host`` and ``reset_sweep`` runs (each domain reset mid-packet and mid-record) and the ``malformed`` run.
   * - R5
     - After power-up or a ``clk_core`` reset alone, the SRAMs held random or stale integrators
       and history, so the first update could pull the NCO kilohertz away and the slip detector
       repaired arbitrary residuals.
     - high
     - Per-beam state-valid bits and history depths in flops, cleared by reset, start and stop.
       Zero integrators until valid and no slip test until the history covers the predictor.
     - The four-state Icarus run (``make four-state``), and the ``reset_core`` run's first epochs after reset and after a
       ``clk_core`` reset alone mid-track, with no false slip.
   * - R6
     - A matched full-scale tone adds 3,937 per sample into the prompt, so a 27-bit sum wrapped
       after 17,046 samples and the phase discriminator saw a sign-flipped prompt.
     - medium
     - 30-bit saturating accumulators, an epoch of at most 65,536 samples and a sticky overflow
       flag in the record.
     - The ``overflow`` run: a full-scale tone over the maximum epoch length, and one past it that
       shows the flag.
   * - R7
     - At ``LANES`` = 3 the fixed memories would need 384 history words, 96 state words, 768 knot
       words and 336 record words per epoch.
     - medium
     - The RTL supports ``LANES`` 1 and 2. Three lanes needs the next kit macros and a new
       floorplan, an architecture change that needs a new review.
     - The cell count of the first synthesis at ``LANES`` = 2 in the run records, and elaboration
       at ``LANES`` = 1 and 2.
   * - R8
     - An area of 21 um2 per cell with one flop in six gave 2,833 flops where the named registers
       need about 4,600, and the top's utilisation counted the plain channels. The real figures
       were 61% and 65%.
     - medium
     - Area derived from the register list, top utilisation over the band alone, outline
       re-derived (*Pennywort-CPT plan*, Floorplan).
     - The first synthesis's cell area drives the floorplan script, and the utilisation script
       reports both levels at each placement.
   * - R9
     - With port delays counted from the clock pin, a 5.1 ns tree left ``tb_phase`` 1.1 to 1.7 ns
       short of its 2.9 ns output delay and ``tb_epoch`` short on hold.
     - high
     - Budgets count from the mean ``clk_core`` arrival at the block's registers. The integration
       notes give that latency at slow and fast, and the tree works to 4.3 ns at slow.
     - The sign-off port budget items for ``tb_*`` at each corner, and the latency figures in
       the integration notes.
   * - R10
     - The carrier phase was not captured at the dump, so the engine read each beam's phase at a
       different, later time during its walk.
     - high
     - Phase and code state are captured with the dump (*Pennywort-CPT interface*, Dump).
     - The ``workload`` run, whose measured phases must equal the model's for each beam.
   * - R11
     - A beam start took effect at an unknown sample, so the first tracked sample could not be
       known from the host side.
     - high
     - A start written during epoch E loads at the closing group of epoch E+1, and the first
       tracked sample is the first of epoch E+2 (*Pennywort-CPT interface*, Cluster registers).
     - The ``workload`` and ``reset_adc`` runs, which start beams and check the first tracked record against the model.
   * - R12
     - The decoder and the interpolator could both write one beam's aid, mixing the halves of a
       64-bit aid word.
     - high
     - The arbiter holds its grant over an ``AID_LO`` and ``AID_HI`` pair. The cluster ignores
       ``AID_HI`` without a held low half, and a reset clears the held half (*Pennywort-CPT
       interface*, Cluster registers).
     - The ``walk_traffic`` and ``malformed`` runs: host aid writes while the interpolator writes, and an ``AID_HI`` alone
       after reset.
   * - R13
     - An ADC reset alone or a sample FIFO overflow left beams marked valid, tracking with code
       replicas that had fallen behind the samples.
     - high
     - Both stop every beam (tracking, state-valid and history depth cleared). Their records are
       flagged not tracking and give no ``tb_phase`` until the host starts them again
       (*Pennywort-CPT interface*, Resets).
     - The ``reset_adc`` run and the ``saturate`` run, whose ADC stream overflows the FIFO.

Two points came up without a failing case. The kit has no dedicated clock mux, so the wrappers use
``sg13g2_mux2_1``. The kit's fast SRAM views are characterised at -55 C, and the plan says how they
are used for the -40 C corner.
