Pennywort-CPT interface
=======================

This is what is seen at the ports and registers of both levels, fully enough to verify from.
Numbers are two's complement unless marked unsigned. Arithmetic wraps modulo the stated width
unless a saturation is stated. ``>>>`` is an arithmetic right shift (floor), ``<<`` a left shift
that drops bits above the width.

Top level ports (cpt_top)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - east
     - 137.5 MHz core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``tb_epoch``
     - in
     - 1
     - clk_core
     - east
     - epoch strobe from the timebase, one cycle high
   * - ``tb_phase``
     - out
     - 64
     - clk_core
     - east
     - phase-offset record
   * - ``tb_phase_valid``
     - out
     - 1
     - clk_core
     - east
     - ``tb_phase`` holds a new record in this cycle
   * - ``clk_adc``
     - in
     - 1
     -
     - west
     - 32 MHz ADC clock
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - west
     - ADC-side reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 8 each
     - clk_adc
     - west
     - complex sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - west
     - a sample is present in this cycle
   * - ``clk_host``
     - in
     - 1
     -
     - north
     - 50 MHz host clock
   * - ``rst_host_n``
     - in
     - 1
     - async
     - north
     - host-side reset, active low
   * - ``host_in_data``
     - in
     - 32
     - clk_host
     - north
     - inbound configuration word
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1
     - clk_host
     - north
     - inbound handshake, a word moves when both are high
   * - ``host_out_data``
     - out
     - 32
     - clk_host
     - north
     - outbound record word
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1
     - clk_host
     - north
     - outbound handshake
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ``clk_scan`` on every clock root and bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - clk_scan
     - north
     - chains 0 to 15 belong to the clusters (chain 4c+j is chain j of cluster c), 16 is clk_adc, 17 is clk_host, 18 and 19 are clk_core

A valid/ready handshake moves a word in every cycle where both are high. A sender keeps valid
and its data steady until the word moves. ``scan_out`` reads 0 in the RTL. Chains are stitched
after synthesis.

Beam cluster ports (beam_cluster)
---------------------------------

Every input is registered at the pin and every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock (carries ``clk_scan`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assert, synchronised inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four chains
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - sample
   * - ``smp_valid``
     - in
     - 1
     - ``smp_i`` and ``smp_q`` hold a sample in this cycle
   * - ``epoch``
     - in
     - 1
     - close the epoch (see slot groups)
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1 each
     - configuration write handshake
   * - ``cfg_addr``
     - in
     - 12
     - register address
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``meas_valid``, ``meas_ready``
     - out, in
     - 1 each
     - record word handshake
   * - ``meas_data``
     - out
     - 32
     - record word
   * - ``meas_last``
     - out
     - 1
     - the word is the last of a record

The top drives ``smp_valid`` and ``epoch`` so that two of them (in any combination) are at
least four cycles apart. ``cfg_ready`` and ``meas_valid`` are low while the cluster is in reset
and in the two cycles after its synchronised reset releases.

The cluster sees ``cfg_valid`` and ``meas_ready`` one cycle late, because they are registered at
its pins. The top therefore leaves a cycle between two moves on either bus: after a word moves,
``cfg_valid`` (or ``meas_ready``) is low in the next cycle. ``cfg_ready`` is high only when the
cluster can take a word in this cycle.

Samples, slot groups and epochs
-------------------------------

Each cluster has ``LANES`` = 2 correlator lanes and 8 beams. Lane L serves beams 4L to 4L+3.
``LANES`` = 1 is kept for size trials: the cluster then correlates beams 0 to 3 only. The engine
still walks eight beams, so beams 4 to 7 report zero sums and zero phase, lfsr and code_frac,
and the memory maps stay as they are.
A slot group is started by a cycle in which the port register holds ``smp_valid`` or ``epoch``.
It occupies the next four cycles, slots 0 to 3, and in slot k lane L serves beam 4L+k.

* Stage 1 is the cluster's port register. In slot k (stages 2 to 5) the product of the held
  sample and beam 4L+k's replica is added into that beam's six accumulators, so every beam's
  sample is in its accumulator five cycles after it is presented at the cluster pins.
* A group with ``epoch`` closes the epoch. If the group also holds a sample, that sample is the
  last sample of the closing epoch. In slot k each beam's six sums (with the group's product
  added, if any) go to its dump registers and its accumulators restart at zero.
* After the closing group, each beam's NCO loads the words staged for it (see NCO bank).

At the top, the sample sequencer presents a sample from the ADC FIFO at most once every four
cycles. The registered ``tb_epoch`` waits in the sequencer for the next free slot group (0 to 3
cycles) and is sent to all four clusters in the same cycle, together with a sample when one is
ready. The interpolator and the packer take the same registered strobe without that wait.

Epochs are numbered from 0 after reset. Epoch E ends at the E+1-th closing group. An epoch must
last at least 4,096 ``clk_core`` cycles (strobe to strobe) and hold at most 65,536 samples.

Beam NCO
--------

Each beam has this state. It changes only when a sample for the beam is processed, or at a load.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - unit
   * - ``phase``
     - 48 (16 cycles, 32 fraction)
     - 2\ :sup:`-32` cycle
   * - ``freq``
     - 48 signed
     - 2\ :sup:`-56` cycle per sample
   * - ``rate``
     - 20 signed
     - 2\ :sup:`-56` cycle per sample squared
   * - ``code_frac``
     - 32 unsigned
     - 2\ :sup:`-32` chip
   * - ``code_rate``
     - 32 unsigned
     - 2\ :sup:`-32` chip per sample
   * - ``lfsr``
     - 10
     - chip generator state
   * - ``chip1``, ``chip2``
     - 1 each
     - the two previous early chips

For each sample of a beam, in order:

1. Replica: ``k = phase[31:26]``; ``c = COS[k]``, ``s = SIN[k]`` where
   ``COS[k] = round(31 cos(2 pi k / 64))`` and ``SIN[k] = round(31 sin(2 pi k / 64))``
   (``round`` to nearest, halves away from zero).
2. Wipe-off: ``wi = i*c + q*s``, ``wq = q*c - i*s`` (``i``, ``q`` the 8-bit sample).
3. Chips: early ``e = lfsr[9]``, prompt ``p = chip1``, late ``l = chip2``. A chip bit b has the
   value +1 for b = 0 and -1 for b = 1.
4. Accumulate: ``IE += e*wi``, ``QE += e*wq``, ``IP += p*wi``, ``QP += p*wq``, ``IL += l*wi``,
   ``QL += l*wq``, each 30 bits saturating at -2\ :sup:`29` and 2\ :sup:`29` - 1. A sum that
   saturates sets the beam's overflow flag for the epoch.
5. Advance: ``chip2 = chip1``, ``chip1 = e``; ``{carry, code_frac} = code_frac + code_rate``;
   when ``carry`` is 1 the LFSR steps: ``lfsr = {lfsr[8:0], lfsr[9] ^ lfsr[2]}``;
   ``phase += sext48(freq >>> 24)``; ``freq += sext48(rate)``.

Load, after the closing group, for every beam: ``freq``, ``rate`` and ``code_rate`` take the
staged words. A beam that starts at this boundary also sets ``phase = 0``, ``code_frac = 0``,
``lfsr`` = its seed, ``chip1 = chip2 = 0``. At reset every field and every staged word is 0.

Dump
----

At the closing group each beam's six sums are kept as raw 30-bit dump values, together with the
beam's ``phase`` and ``lfsr``/``code_frac`` after the group (the values that the next sample
would use before the load), its overflow flag and the epoch's sample count. The loop engine
scales a sum as ``sat16(sum >>> DUMP_SHIFT)``, saturating at -32768 and 32767.

Loop engine
-----------

After a closing group the engine walks beams 0 to 7 of its cluster in order. For beam b,
with scaled prompt ``(IP, QP)``, early ``(IE, QE)`` and late ``(IL, QL)``:

``atan2`` (CORDIC, 16-bit angle in units of 2\ :sup:`-16` cycle): the inputs x, y are held in 20
bits. If x < 0 then ``x = -x``, ``y = -y`` and ``z = 0x8000``, else ``z = 0``. Then for
i = 0 to 13: if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, else
``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, with
``A[i] = round(65536 atan(2^-i) / (2 pi))`` and z kept in 16 bits. The result is z.

Phase error: ``pe = atan2(QP, IP)``.

Frequency error: ``cross = IPprev*QP - QPprev*IP`` and ``dot = IPprev*IP + QPprev*QP`` (34
bits). ``n = max(0, bitlen(max(|cross|, |dot|)) - 17)`` where ``bitlen(v)`` is the number of
bits of the unsigned value v. ``fe = atan2(cross >>> n, dot >>> n)``. With no valid loop state
``fe = 0``.

Code error: ``Ep = (IE*IE + QE*QE) >> 2``, ``Lp = (IL*IL + QL*QL) >> 2`` (unsigned, 31 bits).
``num = Ep - Lp``, ``den = Ep + Lp``. ``de = 0`` if ``den = 0``, else
``de = sign(num) * floor(|num| * 16384 / den)``.

Gain term: ``term(G, x) = (G.gain * x) >>> G.shift`` with the 16-bit signed gain and 5-bit
shift of register G, the product in 32 bits.

Carrier loop (third order, with a frequency-error term), 32-bit integrators ``acc1`` and
``acc2`` (zero when the loop state is not valid):

* ``acc2 = acc2 + term(GAIN3, pe)``
* ``acc1 = acc1 + acc2 + term(GAIN2, pe) + term(GAINF, fe)``
* ``corr = acc1 + term(GAIN1, pe)``

The lines apply in order, each using the values just updated.

Staged words for the next load (aid words in 2\ :sup:`-40` cycle per sample and
2\ :sup:`-56` cycle per sample squared):

* ``freq = (sext48(aid_doppler) + sext48(corr)) << 16`` (48 bits)
* ``rate = sat20(aid_rate)``
* ``code_aid = (freq[47:16] * CHIP_RATIO) >>> 30`` (``freq[47:16]`` signed, ratio unsigned)
* ``code_rate = CODE_NOMINAL + code_aid + term(GAINC, de)`` (32 bits)

A beam that is not tracking at the closing group gets a record with ``m`` computed with
``offset = 0`` and 0 in its offset field, and no slip test, but its loop state and history are not written, and its staged
words are ``freq = 0``, ``rate = 0`` and ``code_rate = CODE_NOMINAL``.

A beam that starts at a load has been correlated with its old NCO words until then, so the walk
right after that load treats it as not tracking for its record (tracking bit clear, no loop state
or history written), but stages it as a tracking beam with ``corr = 0``. The walk before the load
stages the starting beam the same way. Its first record with the tracking bit set is that of the
first epoch that it tracks from the first sample.

When the loop state is not valid, ``acc1``, ``acc2``, ``offset``, ``IPprev`` and ``QPprev`` are
taken as zero and ``fe = 0``. The ``pe`` terms of the carrier loop still apply.

Measured phase and cycle slips: ``m = phase + (sext48(pe) << 16) + (offset << 32)`` (48 bits),
with ``offset`` the beam's 16-bit slip offset (0 when not valid). When the beam's history depth
is 3 or more, ``pred = 3*h1 - 3*h2 + h3`` from the three previous history entries and
``r = m - pred`` as a signed 48-bit value. If ``r > 2^31`` or ``r < -2^31``, a slip is flagged,
``n = (r + 2^31) >>> 32``, ``m = m - (n << 32)`` and ``offset = offset - n``. The repaired m is
written to the history at slot ``E mod 32`` and the depth rises by one, up to 31.

After the beam, the engine writes back ``acc1``, ``acc2``, ``(IP, QP)`` and ``offset``, sets the
state-valid bit, and sends the beam's record.

A beam is tracking from the load at which it starts until a stop. The state-valid bit and the
history depth are cleared by reset, by the load at which a beam starts and by a stop. A stop
also cancels the beam's start if one is armed or staged. A staged start still reloads the NCO
(phase, code and seed) at its load, but the beam does not become tracking. Each beam has an aid-written bit per parity, set by its
``AID_HI`` write. Every walk clears the bits of the parity that it uses, for every beam. Without
the bit the aid is taken as zero and the record's aid-missing flag is set.

Measurement record (meas_*)
---------------------------

One record of seven words per beam per epoch, beams 0 to 7 in order, ``meas_last`` on word 6.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - 0xA5 (record marker)
   * -
     - 23:22
     - 00 (beam record)
   * -
     - 21:20
     - cluster index (0 from the cluster; the packer fills it in)
   * -
     - 19:17
     - beam within the cluster
   * -
     - 16
     - tracking
   * -
     - 15
     - slip flagged
   * -
     - 14
     - overflow
   * -
     - 13
     - aid missing
   * -
     - 12
     - history valid (depth 3 or more before this epoch)
   * -
     - 11:0
     - epoch number E, low 12 bits
   * - 1
     - 31:0
     - ``m[31:0]``
   * - 2
     - 31:16
     - ``m[47:32]``
   * -
     - 15:0
     - sample count of the epoch minus one, in 16 bits (0xFFFF for an epoch with no sample)
   * - 3
     - 31:16, 15:0
     - IP, QP (scaled)
   * - 4
     - 31:16, 15:0
     - ``pe``, ``de[15:0]``
   * - 5
     - 31:0
     - staged ``freq[47:16]``
   * - 6
     - 31:22, 21:16, 15:0
     - ``lfsr``, ``code_frac[31:26]`` at the dump, ``offset``

Cluster registers (cfg_*)
-------------------------

Every write completes at once except the aid words, which wait with ``cfg_ready`` low while the
loop engine holds the loop-state memory. A write during the walk reaches the beams whose visit
begins after it; each visit uses one value of every register. Unlisted addresses ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x000
     - ``DUMP_SHIFT``
     - 4
     - 0
     - right shift of the dumped sums
   * - 0x001 to 0x005
     - ``GAIN1``, ``GAIN2``, ``GAIN3``, ``GAINF``, ``GAINC``
     - 20:16 shift, 15:0 gain
     - 0
     - loop gains
   * - 0x006
     - ``CODE_NOMINAL``
     - 32
     - 0x40000000
     - code rate with no Doppler (0.25 chip per sample)
   * - 0x007
     - ``CHIP_RATIO``
     - 16
     - 0
     - chip-to-carrier ratio in units of 2\ :sup:`-22`
   * - 0x008
     - ``BEAM_START``
     - 8
     - 
     - write 1 to arm beam b; see below for when it starts
   * - 0x009
     - ``BEAM_STOP``
     - 8
     - 
     - write 1 to stop beam b at once
   * - 0x010 + b
     - ``SEED`` b
     - 10
     - 0
     - LFSR seed of beam b
   * - 0x100 + 2b
     - ``AID_LO`` b
     - 32
     - 
     - aid Doppler, held until the high half
   * - 0x101 + 2b
     - ``AID_HI`` b
     - 32
     - 
     - aid rate; writes the 64-bit aid word to the idle parity

A start written during epoch E is taken at the closing group of epoch E, staged by the engine
walk after it, and loads at the closing group of epoch E+1: the beam's first tracked sample is the
first sample of epoch E+2. A start is armed until the closing group that takes it, and staged from
then until its load. A stop clears the beam's tracking, state-valid and depth bits in the
cycle after the write.

Aid words written during epoch E go to parity (E+1) mod 2 and are used by the walk after the
closing group of epoch E, whose staged words load at the closing group of epoch E+1. ``AID_LO``
must come directly before ``AID_HI`` of the same beam. The cluster holds one low half with its
beam number. ``AID_HI`` of that beam uses and clears it. ``AID_HI`` of another beam, or with no
held low half, is ignored and leaves the held half as it is. A reset clears it. The cluster's
epoch number, and so the parity, advances at the end of the closing group.

Host packets (host_in_*)
------------------------

A packet is a header, one to four payload words and a check word.

.. list-table::
   :header-rows: 1

   * - bits of the header
     - field
   * - 31:24
     - 0x5A (sync)
   * - 23:22
     - payload words minus one
   * - 21:20
     - type: 0 cluster register, 1 knot table, 2 top register, 3 not used
   * - 19:16
     - for type 0: bit 18 broadcast to all clusters, bits 17:16 cluster
   * - 15:0
     - address of the first payload word; later words go to the next addresses

The check word is the bitwise inverse of the XOR of the header and every payload word. The
decoder stages the whole packet and writes it only after the check matches. A packet with a
wrong check word, with type 3, or of type 1 with an odd payload count is dropped and counted.
The decoder then hunts for a word whose top byte is 0x5A, starting again at the word after the
dropped header, so a good packet that follows a cut one is still taken. A knot table packet
carries two or four payload words, low half first, and writes one 64-bit word per pair at table
word ``a/2`` and the next, modulo 512 (bits 15:10 of the address are ignored). Cluster and top
register addresses do not wrap: a word whose address passes 0x0FFF is not sent, and top registers
beyond 0x03 ignore writes. A packet cut by a host-side reset is dropped without being counted.

A type 0 packet is sent on the cluster bus as one burst. The arbiter grants the decoder and the
interpolator in turn, and a grant holds until the burst or the aid word pair is complete.

Knot tables and the interpolator
--------------------------------

Beam n (0 to 31) is ``n = 8c + b``. Table ``n / 16`` holds its knots at addresses
``16 (n mod 16) + j`` for knots j = 0 to 15. A knot word holds the Doppler D (bits 31:0, units
2\ :sup:`-40` cycle per sample) and the rate R (bits 63:32, units 2\ :sup:`-56` cycle per
sample squared).

During epoch E, for every beam enabled in ``AID_ENABLE``, the interpolator computes the aid for
the NCO load at the closing group of epoch E+1 and writes it to the cluster as ``AID_LO`` then
``AID_HI``. No pass runs in epoch 0, so the load at the closing group of epoch 1 has no aid. A
write during a pass may reach a beam's aid or not, for each top register and knot word on its
own; each is read whole. With ``t = E + 2 - KNOT_EPOCH0`` in 32 bits, ``j = t >> KNOT_SHIFT`` and
``u = (t mod 2^KNOT_SHIFT) << (16 - KNOT_SHIFT)`` (Q16); no aid is written when bit 31 of ``t``
is set or ``j > 14``. The knot tables are not reset, so the host writes the knots before it
enables a beam's aids. With ``u2 = (u*u) >> 16``, ``u3 = (u2*u) >> 16`` and the Q16 basis
``h00 = 2u3 - 3u2 + 65536``, ``h10 = u3 - 2u2 + u``, ``h01 = 3u2 - 2u3``, ``h11 = u3 - u2``, and
slopes ``S = (R * KNOT_SAMPLES) >>> 16``:

* ``aid_doppler = (h00*Dj + h10*Sj + h01*Dj1 + h11*Sj1) >>> 16`` (32 bits)
* ``aid_rate = ((65536 - u)*Rj + u*Rj1) >>> 16`` (32 bits)

Top registers (type 2 packets)
------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``KNOT_EPOCH0``
     - 32
     - 0
     - epoch number of knot 0
   * - 0x01
     - ``KNOT_SHIFT``
     - 4
     - 0
     - log2 of the epochs between knots (at most 15)
   * - 0x02
     - ``KNOT_SAMPLES``
     - 32
     - 0
     - samples between knots, unsigned
   * - 0x03
     - ``AID_ENABLE``
     - 32
     - 0
     - beam n receives aids when bit n is 1

Host records (host_out_*) and the phase-offset record
------------------------------------------------------

The packer takes whole records from the four ``meas_*`` ports in turn (cluster 0, 1, 2, 3, then
0 again), fills in the cluster index and writes the words to the measurement FIFO. A record is
written only when the FIFO has room for all of it; otherwise it is dropped and counted. Its words
are handed to the host side only after its last word is written, so the host never sees part of
a record. At every closing strobe the packer also writes a status record, ahead of the beam
records of the epoch that the strobe closes, of three words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24, 23:22, 21:12, 11:0
     - 0xA5, 01 (status), 0, number of the epoch that the strobe closes, low 12 bits
   * - 1
     - 31:16, 15:0
     - packets dropped, records dropped (16-bit counters that stop at 65535)
   * - 2
     - 2, 1, 0
     - ADC side was reset, host side was reset, sample FIFO overflowed (sticky since core reset; a side reset already asserted when the core reset ends sets no flag)

A status record follows the same rule and is counted with the records dropped.

For every beam record whose tracking bit is set, ``tb_phase_valid`` is high for one cycle with

.. list-table::
   :header-rows: 1

   * - bits of tb_phase
     - field
   * - 63:59
     - beam n = 8c + b
   * - 58, 57, 56
     - slip, overflow, aid missing
   * - 55:48
     - epoch number low 8 bits
   * - 47:0
     - ``m``

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage
synchroniser. In ``test_mode`` the synchronisers are bypassed. Each reset must be held for at
least 250 ns (eight ``clk_adc`` cycles), which covers the synchronisers of both sides of every
crossing that it touches.

* ``rst_adc_n`` alone: the ADC FIFO is emptied on both sides. The core side sees the reset and
  stops every beam as by ``BEAM_STOP``. ``adc_valid`` is ignored until both sides are out of reset.
* ``rst_host_n`` alone: the inbound FIFO and the measurement FIFO are emptied on both sides, the
  decoder returns to the hunt and drops a packet in progress, and the packer drops the record in
  progress. ``host_in_ready`` and ``host_out_valid`` stay low until both sides are out of reset.
  A packet whose check word moved before the reset is either written whole or dropped, and which
  of the two is free.
* ``rst_core_n``: every core register, every cluster's loop state bits and all FIFOs are reset;
  the ADC and host sides see it as above. A ``tb_epoch`` strobe is taken from the third rising
  edge of ``clk_core`` after ``rst_core_n`` rises (the fourth when the release comes too close to
  the first edge); an earlier one is lost.

A sample FIFO overflow also stops every beam. A stopped beam keeps producing records with the
tracking bit clear until the host starts it again.

With ``test_mode`` high the resets bypass their synchronisers and reach the flops directly, so
the tester must change them in step with ``clk_scan``. ``clk_scan`` has a 40 ns period and, at
its pin, rises at 0 ns and falls at 20 ns of each cycle. A reset may change only while
``clk_scan`` is low, inside the window below, and is held high while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - reset
     - may change (ns after ``clk_scan`` rises)
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_host_n``
     - 20 to 24
   * - ``rst_n`` of each cluster
     - 20 to 28

Every reset edge then comes at least 20 ns after a rising edge of ``clk_scan`` and at least
16 ns before the next one at the top's pins. The cluster's window allows 4 ns for the top to
carry ``rst_core_n`` to ``rst_n``.

RTL freeze
----------

The RTL is frozen at commit ``d7930f6``. From there on an RTL change needs a reason from a
report, a review or a failing test, and the change and its reason are recorded together.
