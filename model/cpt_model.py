import argparse
import math
import sys
import time

# SIZES AND UNITS

CLUSTERS = 4
BEAMS = 8
HISTORY_DEPTH = 32
KNOT_WORDS = 512

SAMPLE_RATE = 32.0e6
CHIP_RATE = 8.0e6

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

ACC_MAX = (1 << 29) - 1
ACC_MIN = -(1 << 29)
FREQ_MAX = (1 << 47) - 1
FREQ_MIN = -(1 << 47)

# LOOP DESIGN

# Fraction of the error that each term corrects per epoch, and the slope of
# early-minus-late in de units per chip (one-sample spacing, four samples per chip).
LOOP_PHASE = 0.15
LOOP_FREQUENCY = 0.04
LOOP_RATE = 0.003
LOOP_ASSIST = 0.1
LOOP_CODE = 0.2
CODE_SLOPE = 43690.0

# CLUSTER REGISTER ADDRESSES

DUMP_SHIFT = 0x000
GAIN1 = 0x001
GAIN2 = 0x002
GAIN3 = 0x003
GAINF = 0x004
GAINC = 0x005
CODE_NOMINAL = 0x006
CHIP_RATIO = 0x007
BEAM_START = 0x008
BEAM_STOP = 0x009
SEED = 0x010
AID_LO = 0x100
AID_HI = 0x101

# TOP REGISTER ADDRESSES

KNOT_EPOCH0 = 0x00
KNOT_SHIFT = 0x01
KNOT_SAMPLES = 0x02
AID_ENABLE = 0x03

# PACKET TYPES

PACKET_CLUSTER = 0
PACKET_KNOT = 1
PACKET_TOP = 2

SYNC = 0x5A
RECORD_MARKER = 0xA5


# ARITHMETIC HELPERS

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def round_half_away(x):
    magnitude = int(math.floor(abs(x) + 0.5))
    return magnitude if x >= 0 else -magnitude


def gain_term(register, x):
    gain = signed(register, 16)
    shift = (register >> 16) & 31
    return signed(gain * x, 32) >> shift


def lfsr_step(state):
    return ((state << 1) & 0x3FF) | (((state >> 9) ^ (state >> 2)) & 1)


# REPLICA AND CORDIC TABLES

COS = [round_half_away(31 * math.cos(2 * math.pi * k / 64)) for k in range(64)]
SIN = [round_half_away(31 * math.sin(2 * math.pi * k / 64)) for k in range(64)]
REPLICA = list(zip(COS, SIN))
ATAN = [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]


def cordic_atan2(y, x):
    """Angle of (x, y) in 2^-16 cycle, as the loop engine computes it."""
    x = signed(x, 20)
    y = signed(y, 20)
    if x < 0:
        x = signed(-x, 20)
        y = signed(-y, 20)
        z = 0x8000
    else:
        z = 0

    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = signed(x, 20)
        y = signed(y, 20)
    return signed(z, 16)


def hermite_aid(t, knot_shift, knots, knot_samples):
    """Interpolated (aid_doppler, aid_rate) at t epochs after knot 0, or None.

    knots is the beam's list of 16 knot words.
    """
    t &= MASK32
    if t >> 31:
        return None
    j = t >> knot_shift
    if j > 14:
        return None
    u = (t & ((1 << knot_shift) - 1)) << (16 - knot_shift)

    u2 = (u * u) >> 16
    u3 = (u2 * u) >> 16
    h00 = 2 * u3 - 3 * u2 + 65536
    h10 = u3 - 2 * u2 + u
    h01 = 3 * u2 - 2 * u3
    h11 = u3 - u2

    doppler0 = signed(knots[j], 32)
    rate0 = signed(knots[j] >> 32, 32)
    doppler1 = signed(knots[j + 1], 32)
    rate1 = signed(knots[j + 1] >> 32, 32)
    slope0 = (rate0 * knot_samples) >> 16
    slope1 = (rate1 * knot_samples) >> 16

    doppler = (h00 * doppler0 + h10 * slope0 + h01 * doppler1 + h11 * slope1) >> 16
    rate = ((65536 - u) * rate0 + u * rate1) >> 16
    return doppler & MASK32, rate & MASK32


# HOST PACKETS

def make_packet(kind, address, payload, cluster=0, broadcast=False):
    """Words of one host packet: header, payload and check word."""
    if not 1 <= len(payload) <= 4:
        raise ValueError("a packet carries one to four payload words")
    header = (SYNC << 24) | ((len(payload) - 1) << 22) | ((kind & 3) << 20)
    if kind == PACKET_CLUSTER:
        header |= (int(broadcast) << 18) | ((cluster & 3) << 16)
    header |= address & MASK16
    words = [header] + [word & MASK32 for word in payload]
    check = 0
    for word in words:
        check ^= word
    return words + [~check & MASK32]


def gain_word(gain, shift):
    return ((shift & 31) << 16) | (gain & MASK16)


def scaled_gain(value):
    """Gain word for a real factor, with the largest shift that keeps 16 bits."""
    shift = 0
    while shift < 31 and abs(value) * 2 ** (shift + 1) < 32767:
        shift += 1
    return gain_word(round_half_away(value * 2 ** shift), shift)


# SIGNAL SOURCE

def _mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def chip_sequence(seed):
    """One period of the early chips that a beam with this seed produces."""
    start = seed & 0x3FF
    chips = []
    state = start
    while True:
        chips.append(state >> 9)
        state = lfsr_step(state)
        if state == start:
            return chips


def tone_samples(n, doppler_hz, code_doppler_chips_per_s, seed, amplitude, noise,
                 start=0, phase=0.0, code_offset=0.0, doppler_rate=0.0, noise_seed=1):
    """Pilot signal as 8-bit (i, q) pairs at 32 MS/s.

    The pilot is spread by the chip sequence of LFSR seed `seed` at 8 Mchip/s
    plus the code Doppler, on a carrier offset of doppler_hz (plus
    doppler_rate in Hz/s).  `noise` is the standard deviation of the complex
    noise per axis.  Every sample depends only on its index (start + k), the
    arguments and noise_seed, so a long signal can be made piece by piece.
    `phase` is the carrier phase and `code_offset` the code phase in chips at
    sample index 0.
    """
    chips = chip_sequence(seed)
    period = len(chips)
    chip_step = (CHIP_RATE + code_doppler_chips_per_s) / SAMPLE_RATE
    key = (noise_seed & MASK32) << 32
    samples = []

    for k in range(start, start + n):
        seconds = k / SAMPLE_RATE
        carrier = phase + doppler_hz * seconds + 0.5 * doppler_rate * seconds * seconds
        chip = chips[int(math.floor(code_offset + k * chip_step)) % period]
        level = -amplitude if chip else amplitude
        angle = 2 * math.pi * (carrier - math.floor(carrier))
        i = level * math.cos(angle)
        q = level * math.sin(angle)

        if noise:
            word = (key + k) & MASK64
            first = ((_mix64(2 * word) >> 11) + 1) / 9007199254740992.0
            second = (_mix64(2 * word + 1) >> 11) / 9007199254740992.0
            radius = noise * math.sqrt(-2.0 * math.log(first))
            i += radius * math.cos(2 * math.pi * second)
            q += radius * math.sin(2 * math.pi * second)

        samples.append((min(127, max(-128, round_half_away(i))),
                        min(127, max(-128, round_half_away(q)))))
    return samples


# BEAM AND CLUSTER STATE

class Beam:
    __slots__ = (
        "phase", "freq", "rate", "code_frac", "code_rate", "lfsr", "chip1", "chip2",
        "sums", "overflow",
        "dump", "dump_phase", "dump_lfsr", "dump_code", "dump_overflow",
        "staged_freq", "staged_rate", "staged_code_rate",
        "seed", "armed", "starting", "cancelled", "started", "tracking", "valid", "depth",
        "acc1", "acc2", "ip_prev", "qp_prev", "offset", "history",
        "aid", "aid_written",
    )

    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.code_frac = 0
        self.code_rate = 0
        self.lfsr = 0
        self.chip1 = 0
        self.chip2 = 0
        self.sums = [0, 0, 0, 0, 0, 0]        # IE, QE, IP, QP, IL, QL
        self.overflow = False

        self.dump = (0, 0, 0, 0, 0, 0)
        self.dump_phase = 0
        self.dump_lfsr = 0
        self.dump_code = 0
        self.dump_overflow = False

        self.staged_freq = 0
        self.staged_rate = 0
        self.staged_code_rate = 0

        self.seed = 0
        self.armed = False                    # start written, not yet taken
        self.starting = False                 # starts at the next load
        self.cancelled = False                # stopped while starting
        self.started = False                  # started at the last load
        self.tracking = False
        self.valid = False
        self.depth = 0
        self.acc1 = 0
        self.acc2 = 0
        self.ip_prev = 0
        self.qp_prev = 0
        self.offset = 0
        self.history = [0] * HISTORY_DEPTH
        self.aid = [(0, 0), (0, 0)]           # (doppler, rate) per parity
        self.aid_written = [False, False]

    def stop(self):
        # A start already staged still reloads the NCO, but the beam stays stopped
        self.tracking = False
        self.valid = False
        self.depth = 0
        self.armed = False
        self.cancelled = self.starting

    def run(self, samples, peak):
        phase = self.phase
        freq = self.freq
        rate = self.rate
        code = self.code_frac
        code_rate = self.code_rate
        lfsr = self.lfsr
        chip1 = self.chip1
        chip2 = self.chip2
        ie, qe, ip, qp, il, ql = self.sums
        replica = REPLICA

        # A clamp is needed only where a sum can reach a rail within this batch.
        reach = max(abs(ie), abs(qe), abs(ip), abs(qp), abs(il), abs(ql)) + peak * len(samples)
        if reach > ACC_MAX:
            return self._run_clamped(samples)

        for i, q in samples:
            c, s = replica[(phase >> 26) & 63]
            wi = i * c + q * s
            wq = q * c - i * s

            early = lfsr >> 9
            if early:
                ie -= wi
                qe -= wq
            else:
                ie += wi
                qe += wq
            if chip1:
                ip -= wi
                qp -= wq
            else:
                ip += wi
                qp += wq
            if chip2:
                il -= wi
                ql -= wq
            else:
                il += wi
                ql += wq

            chip2 = chip1
            chip1 = early
            code += code_rate
            if code > MASK32:
                code &= MASK32
                lfsr = ((lfsr << 1) & 0x3FF) | (early ^ ((lfsr >> 2) & 1))
            phase += freq >> 24
            if rate:
                freq += rate
                if freq > FREQ_MAX or freq < FREQ_MIN:
                    freq = signed(freq, 48)

        self.phase = phase & MASK48
        self.freq = freq
        self.code_frac = code
        self.lfsr = lfsr
        self.chip1 = chip1
        self.chip2 = chip2
        self.sums = [ie, qe, ip, qp, il, ql]

    def _run_clamped(self, samples):
        for i, q in samples:
            c, s = REPLICA[(self.phase >> 26) & 63]
            wi = i * c + q * s
            wq = q * c - i * s
            early = self.lfsr >> 9
            signs = (early, early, self.chip1, self.chip1, self.chip2, self.chip2)
            products = (wi, wq, wi, wq, wi, wq)

            for index in range(6):
                total = self.sums[index] - products[index] if signs[index] else self.sums[index] + products[index]
                if total > ACC_MAX or total < ACC_MIN:
                    total = saturate(total, 30)
                    self.overflow = True
                self.sums[index] = total

            self.chip2 = self.chip1
            self.chip1 = early
            self.code_frac += self.code_rate
            if self.code_frac > MASK32:
                self.code_frac &= MASK32
                self.lfsr = lfsr_step(self.lfsr)
            self.phase = (self.phase + (self.freq >> 24)) & MASK48
            self.freq = signed(self.freq + self.rate, 48)


class Cluster:
    def __init__(self):
        self.dump_shift = 0
        self.gains = [0, 0, 0, 0, 0]          # GAIN1, GAIN2, GAIN3, GAINF, GAINC
        self.code_nominal = 0x40000000
        self.chip_ratio = 0
        self.held_low = None
        self.beams = [Beam() for _ in range(BEAMS)]


# MODEL

class CptModel:
    """Pennywort-CPT as seen at its ports, one event at a time.

    Events are host_word, sample and epoch, applied in the order they are
    called.  A host write takes effect between the samples around it, so a
    testbench must keep a write clear of the epoch strobe and of the engine
    walk when its timing matters (aid words, start and stop, registers that
    the walk reads).

    host_out holds every word written to the measurement FIFO and tb_phase
    every 64-bit phase-offset record.  Within one epoch the model writes the
    status record first and then the beam records of cluster 0, 1, 2 and 3,
    each cluster's in beam order.  In the RTL the packer takes whole records
    from the four clusters in turn, so records of different clusters can
    interleave and only the order within a cluster (and the status record
    ahead of them) is fixed.  tb_phase follows the same rule.
    """

    def __init__(self):
        self.clusters = [Cluster() for _ in range(CLUSTERS)]
        self._all_beams = [beam for cluster in self.clusters for beam in cluster.beams]
        self.epoch_number = 0
        self.sample_count = 0
        self._pending = []

        self.knot_epoch0 = 0
        self.knot_shift = 0
        self.knot_samples = 0
        self.aid_enable = 0
        self.knots = [0] * KNOT_WORDS

        self._header = None
        self._payload = []
        self.packets_dropped = 0
        self.records_dropped = 0
        self.adc_was_reset = False
        self.host_was_reset = False
        self.fifo_overflowed = False

        self.host_out = []
        self.tb_phase = []
        self._records = {}

    # RESETS

    def core_reset(self):
        self.__init__()

    def adc_reset(self):
        self._flush()
        self.adc_was_reset = True
        self._stop_all()

    def host_reset(self):
        self.host_was_reset = True
        self._header = None
        self._payload = []

    def adc_overflow(self):
        """The sample FIFO overflowed: sticky status and every beam stops."""
        self._flush()
        self.fifo_overflowed = True
        self._stop_all()

    def _stop_all(self):
        for beam in self._all_beams:
            beam.stop()

    # HOST INBOUND

    def host_word(self, word):
        words = [word & MASK32]
        while words:
            word = words.pop(0)
            if self._header is None:
                if word >> 24 == SYNC:
                    self._header = word
                    self._payload = []
                continue

            if len(self._payload) <= (self._header >> 22) & 3:
                self._payload.append(word)
                continue

            header = self._header
            payload = self._payload
            self._header = None
            self._payload = []
            check = header
            for data in payload:
                check ^= data
            kind = (header >> 20) & 3
            odd_knots = kind == PACKET_KNOT and len(payload) % 2 == 1
            if word != ~check & MASK32 or kind == 3 or odd_knots:
                # The hunt starts again at the word after the dropped header
                self.packets_dropped = min(self.packets_dropped + 1, MASK16)
                words = payload + [word] + words
                continue
            self._execute(header, payload)

    def host_packet(self, words):
        for word in words:
            self.host_word(word)

    def _execute(self, header, payload):
        kind = (header >> 20) & 3
        address = header & MASK16

        if kind == PACKET_CLUSTER:
            if header & (1 << 18):
                targets = range(CLUSTERS)
            else:
                targets = [(header >> 16) & 3]
            for index, data in enumerate(payload):
                for cluster in targets:
                    self._cluster_write(cluster, address + index, data)

        elif kind == PACKET_KNOT:
            for pair in range(len(payload) // 2):
                index = ((address >> 1) + pair) % KNOT_WORDS
                self.knots[index] = payload[2 * pair] | (payload[2 * pair + 1] << 32)

        else:
            for index, data in enumerate(payload):
                register = address + index
                if register == KNOT_EPOCH0:
                    self.knot_epoch0 = data
                elif register == KNOT_SHIFT:
                    self.knot_shift = data & 15
                elif register == KNOT_SAMPLES:
                    self.knot_samples = data
                elif register == AID_ENABLE:
                    self.aid_enable = data

    def _cluster_write(self, index, address, data):
        cluster = self.clusters[index]
        if address == DUMP_SHIFT:
            cluster.dump_shift = data & 15
        elif GAIN1 <= address <= GAINC:
            cluster.gains[address - GAIN1] = data & 0x1FFFFF
        elif address == CODE_NOMINAL:
            cluster.code_nominal = data
        elif address == CHIP_RATIO:
            cluster.chip_ratio = data & MASK16
        elif address == BEAM_START:
            for number, beam in enumerate(cluster.beams):
                if (data >> number) & 1:
                    beam.armed = True
        elif address == BEAM_STOP:
            for number, beam in enumerate(cluster.beams):
                if (data >> number) & 1:
                    beam.stop()
        elif SEED <= address < SEED + BEAMS:
            cluster.beams[address - SEED].seed = data & 0x3FF
        elif AID_LO <= address < AID_LO + 2 * BEAMS:
            number = (address - AID_LO) >> 1
            if not address & 1:
                cluster.held_low = (number, data)
            elif cluster.held_low is not None and cluster.held_low[0] == number:
                beam = cluster.beams[number]
                parity = (self.epoch_number + 1) & 1
                beam.aid[parity] = (cluster.held_low[1], data)
                beam.aid_written[parity] = True
                cluster.held_low = None

    # SAMPLES

    def sample(self, i, q):
        self._pending.append((int(i), int(q)))

    def _flush(self):
        if not self._pending:
            return
        peak = 31 * max(abs(i) + abs(q) for i, q in self._pending)
        for beam in self._all_beams:
            beam.run(self._pending, peak)
        self.sample_count += len(self._pending)
        self._pending = []

    def nco_state(self, cluster, beam):
        self._flush()
        state = self.clusters[cluster].beams[beam]
        return {
            "phase": state.phase, "freq": state.freq & MASK48, "rate": state.rate & 0xFFFFF,
            "code_frac": state.code_frac, "code_rate": state.code_rate, "lfsr": state.lfsr,
            "chip1": state.chip1, "chip2": state.chip2, "sums": list(state.sums),
            "overflow": state.overflow,
        }

    # EPOCH

    def epoch(self):
        self._flush()
        closed = self.epoch_number
        count = self.sample_count
        self.sample_count = 0

        # Closing group and load
        for beam in self._all_beams:
            beam.dump = tuple(beam.sums)
            beam.dump_phase = beam.phase
            beam.dump_lfsr = beam.lfsr
            beam.dump_code = beam.code_frac >> 26
            beam.dump_overflow = beam.overflow
            beam.sums = [0, 0, 0, 0, 0, 0]
            beam.overflow = False

            beam.freq = signed(beam.staged_freq, 48)
            beam.rate = signed(beam.staged_rate, 20)
            beam.code_rate = beam.staged_code_rate
            beam.started = beam.starting and not beam.cancelled
            if beam.starting:
                beam.phase = 0
                beam.code_frac = 0
                beam.lfsr = beam.seed
                beam.chip1 = 0
                beam.chip2 = 0
            if beam.started:
                beam.tracking = True
                beam.valid = False
                beam.depth = 0
            beam.starting = beam.armed
            beam.cancelled = False
            beam.armed = False

        # Status record
        status = [
            (RECORD_MARKER << 24) | (1 << 22) | (closed & 0xFFF),
            (self.packets_dropped << 16) | self.records_dropped,
            (int(self.adc_was_reset) << 2) | (int(self.host_was_reset) << 1) | int(self.fifo_overflowed),
        ]
        self.host_out.extend(status)
        records = {"status": status}

        # Engine walks
        for index, cluster in enumerate(self.clusters):
            for number, beam in enumerate(cluster.beams):
                words, phase_record = self._walk_beam(cluster, index, number, beam, closed, count)
                self.host_out.extend(words)
                records[(index, number)] = words
                if phase_record is not None:
                    self.tb_phase.append(phase_record)
        self._records[closed] = records

        self.epoch_number += 1
        self._interpolate()

    def records_of_epoch(self, epoch):
        """Records of one closed epoch: {(cluster, beam): 7 words, "status": 3 words}."""
        return self._records[epoch]

    def _walk_beam(self, cluster, index, number, beam, closed, count):
        shift = cluster.dump_shift
        ie, qe, ip, qp, il, ql = [saturate(value >> shift, 16) for value in beam.dump]

        # Discriminators
        pe = cordic_atan2(qp, ip)

        if beam.valid:
            cross = beam.ip_prev * qp - beam.qp_prev * ip
            dot = beam.ip_prev * ip + beam.qp_prev * qp
            normalise = max(0, max(abs(cross), abs(dot)).bit_length() - 17)
            fe = cordic_atan2(cross >> normalise, dot >> normalise)
            acc1 = beam.acc1
            acc2 = beam.acc2
            offset = beam.offset
        else:
            fe = 0
            acc1 = 0
            acc2 = 0
            offset = 0

        early_power = (ie * ie + qe * qe) >> 2
        late_power = (il * il + ql * ql) >> 2
        difference = early_power - late_power
        total = early_power + late_power
        if total == 0:
            de = 0
        elif difference >= 0:
            de = difference * 16384 // total
        else:
            de = -(-difference * 16384 // total)

        # Carrier loop
        gain1, gain2, gain3, gainf, gainc = cluster.gains
        acc2 = signed(acc2 + gain_term(gain3, pe), 32)
        acc1 = signed(acc1 + acc2 + gain_term(gain2, pe) + gain_term(gainf, fe), 32)
        corr = signed(acc1 + gain_term(gain1, pe), 32)

        # Aid for this walk
        parity = (closed + 1) & 1
        if beam.aid_written[parity]:
            aid_doppler, aid_rate = beam.aid[parity]
            aid_missing = 0
        else:
            aid_doppler, aid_rate = 0, 0
            aid_missing = 1
        beam.aid_written[parity] = False

        # Staged words
        # A beam that has just started still holds sums of its untracked NCO,
        # so it is staged like a beam that starts at the next load and its
        # record is that of a beam that is not tracking.
        tracking = beam.tracking and not beam.started
        if beam.starting or beam.started or tracking:
            if not tracking or beam.starting:
                corr = 0
            freq = ((signed(aid_doppler, 32) + corr) << 16) & MASK48
            rate = saturate(signed(aid_rate, 32), 20) & 0xFFFFF
            code_aid = (signed(freq >> 16, 32) * cluster.chip_ratio) >> 30
            code_rate = (cluster.code_nominal + code_aid + gain_term(gainc, de)) & MASK32
        else:
            freq = 0
            rate = 0
            code_rate = cluster.code_nominal
        beam.staged_freq = freq
        beam.staged_rate = rate
        beam.staged_code_rate = code_rate

        # Measured phase and slip repair
        if not tracking:
            offset = 0
        measured = (beam.dump_phase + (pe << 16) + (offset << 32)) & MASK48
        history_valid = beam.depth >= 3
        slip = False
        if tracking and history_valid:
            history = beam.history
            predicted = (3 * history[(closed - 1) % HISTORY_DEPTH]
                         - 3 * history[(closed - 2) % HISTORY_DEPTH]
                         + history[(closed - 3) % HISTORY_DEPTH])
            residual = signed(measured - predicted, 48)
            if residual > 1 << 31 or residual < -(1 << 31):
                slip = True
                cycles = (residual + (1 << 31)) >> 32
                measured = (measured - (cycles << 32)) & MASK48
                offset = signed(offset - cycles, 16)

        # Write-back
        if tracking:
            beam.history[closed % HISTORY_DEPTH] = measured
            beam.depth = min(beam.depth + 1, 31)
            beam.acc1 = acc1
            beam.acc2 = acc2
            beam.ip_prev = ip
            beam.qp_prev = qp
            beam.offset = offset
            beam.valid = True

        # Record
        words = [
            (RECORD_MARKER << 24) | (index << 20) | (number << 17) | (int(tracking) << 16)
            | (int(slip) << 15) | (int(beam.dump_overflow) << 14) | (aid_missing << 13)
            | (int(history_valid) << 12) | (closed & 0xFFF),
            measured & MASK32,
            ((measured >> 32) << 16) | ((count - 1) & MASK16),
            ((ip & MASK16) << 16) | (qp & MASK16),
            ((pe & MASK16) << 16) | (de & MASK16),
            freq >> 16,
            (beam.dump_lfsr << 22) | (beam.dump_code << 16) | (offset & MASK16),
        ]
        phase_record = None
        if tracking:
            phase_record = (((8 * index + number) << 59) | (int(slip) << 58)
                            | (int(beam.dump_overflow) << 57) | (aid_missing << 56)
                            | ((closed & 0xFF) << 48) | measured)
        return words, phase_record

    # INTERPOLATOR

    def _interpolate(self):
        epoch = self.epoch_number
        for beam_number in range(CLUSTERS * BEAMS):
            if not (self.aid_enable >> beam_number) & 1:
                continue
            knots = self.knots[16 * beam_number:16 * beam_number + 16]
            aid = hermite_aid(epoch + 2 - self.knot_epoch0, self.knot_shift, knots, self.knot_samples)
            if aid is None:
                continue
            cluster = beam_number >> 3
            slot = 2 * (beam_number & 7)
            self._cluster_write(cluster, AID_LO + slot, aid[0])
            self._cluster_write(cluster, AID_HI + slot, aid[1])

    # SETTINGS FOR BENCHES

    @staticmethod
    def default_gain_packets(epoch_samples=1600, amplitude=40):
        """Broadcast packets that set DUMP_SHIFT and loop gains for one epoch length.

        The carrier gains keep a fixed loop response per epoch, so they scale
        as 1/epoch_samples.  DUMP_SHIFT brings the prompt of a tone of this
        amplitude (per axis) to about 2^13.
        """
        scale = 2.0 ** 24 / epoch_samples
        gains = [
            scaled_gain(LOOP_PHASE * scale),
            scaled_gain(LOOP_FREQUENCY * scale),
            scaled_gain(LOOP_RATE * scale),
            scaled_gain(LOOP_ASSIST * scale),
            scaled_gain(LOOP_CODE * 2.0 ** 32 / (CODE_SLOPE * epoch_samples)),
        ]
        prompt = int(amplitude * 31 * epoch_samples)
        dump_shift = max(0, prompt.bit_length() - 14)
        return [
            make_packet(PACKET_CLUSTER, DUMP_SHIFT, [dump_shift] + gains[:3], broadcast=True),
            make_packet(PACKET_CLUSTER, GAINF, gains[3:], broadcast=True),
        ]



# SELF-TEST

def _check_cordic():
    # Fourteen steps with a rounded angle table leave about 4 LSB at full
    # scale, and input rounding adds about 3.5 input LSB below that.
    passed = True
    for radius in (1024, 4096, 16384, 32767):
        errors = []
        for step in range(0, 65536, 7):
            angle = 2 * math.pi * step / 65536
            x = max(-32768, min(32767, round_half_away(radius * math.cos(angle))))
            y = max(-32768, min(32767, round_half_away(radius * math.sin(angle))))
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            errors.append(abs((cordic_atan2(y, x) - exact + 32768) % 65536 - 32768))
        worst = max(errors)
        within = sum(error <= 2 for error in errors) / len(errors)
        limit = 4.5 + 3.5 * 65536 / (2 * math.pi * radius)
        passed = passed and worst <= limit
        print(f"cordic: radius {radius:5d}, {len(errors)} angles, {100 * within:5.1f}% within 2 LSB, "
              f"worst {worst:.2f} LSB (limit {limit:.1f})")
    return passed


def _check_hermite():
    # Knots of a LEO pass: 30 kHz peak Doppler and 300 Hz/s peak rate
    passed = True
    for knot_shift in (0, 2, 4, 7):
        knot_samples = 32000 << knot_shift
        knots = []
        for j in range(17):
            seconds = j * knot_samples / SAMPLE_RATE
            doppler_hz = 30000.0 * math.cos(0.01 * seconds + 1.2)
            rate_hz = -300.0 * math.sin(0.01 * seconds + 1.2)
            doppler = round_half_away(doppler_hz / SAMPLE_RATE * 2 ** 40)
            rate = round_half_away(rate_hz / SAMPLE_RATE ** 2 * 2 ** 56)
            knots.append((doppler & MASK32) | ((rate & MASK32) << 32))

        worst = 0.0
        worst_rate = 0.0
        for t in range(0, 15 << knot_shift):
            doppler, rate = hermite_aid(t, knot_shift, knots, knot_samples)
            j = t >> knot_shift
            u = (t - (j << knot_shift)) / (1 << knot_shift)
            d0, d1 = signed(knots[j], 32), signed(knots[j + 1], 32)
            r0, r1 = signed(knots[j] >> 32, 32), signed(knots[j + 1] >> 32, 32)
            s0 = r0 * knot_samples / 65536
            s1 = r1 * knot_samples / 65536
            exact = ((2 * u ** 3 - 3 * u ** 2 + 1) * d0 + (u ** 3 - 2 * u ** 2 + u) * s0
                     + (3 * u ** 2 - 2 * u ** 3) * d1 + (u ** 3 - u ** 2) * s1)
            worst = max(worst, abs(signed(doppler, 32) - exact))
            worst_rate = max(worst_rate, abs(signed(rate, 32) - ((1 - u) * r0 + u * r1)))
        passed = passed and worst <= 4 and worst_rate <= 1
        print(f"hermite: knot shift {knot_shift}, worst Doppler error {worst:.2f} LSB, "
              f"worst rate error {worst_rate:.2f} LSB")
    return passed


def _track(epoch_samples, epochs, doppler, aid_error, code_error, amplitude=40, noise=30,
           carrier=1.5e9, verbose=True):
    model = CptModel()
    cluster, number = 1, 3
    beam_number = 8 * cluster + number
    seed = 0x2A5

    for packet in CptModel.default_gain_packets(epoch_samples, amplitude):
        model.host_packet(packet)
    ratio = round_half_away(CHIP_RATE / carrier * 2 ** 22)
    model.host_packet(make_packet(PACKET_CLUSTER, CHIP_RATIO, [ratio], broadcast=True))
    model.host_packet(make_packet(PACKET_CLUSTER, SEED + number, [seed], cluster=cluster))

    aid = round_half_away((doppler + aid_error) / SAMPLE_RATE * 2 ** 40) & MASK32
    for j in range(0, 16, 2):
        model.host_packet(make_packet(PACKET_KNOT, 2 * (16 * beam_number + j), [aid, 0, aid, 0]))
    model.host_packet(make_packet(PACKET_TOP, KNOT_EPOCH0,
                                  [0, 4, 16 * epoch_samples, 1 << beam_number]))

    # The start goes in epoch 1, so the first tracked sample opens epoch 3.
    code_doppler = doppler * CHIP_RATE / carrier
    chip_step = (CHIP_RATE + code_doppler) / SAMPLE_RATE
    period = len(chip_sequence(seed))
    code_offset = (code_error - 0.25 - 3 * epoch_samples * chip_step) % period
    phase = 0.3

    results = []
    for epoch in range(epochs):
        if epoch == 1:
            model.host_packet(make_packet(PACKET_CLUSTER, BEAM_START, [1 << number], cluster=cluster))
        for i, q in tone_samples(epoch_samples, doppler, code_doppler, seed, amplitude, noise,
                                 start=epoch * epoch_samples, phase=phase, code_offset=code_offset):
            model.sample(i, q)
        model.epoch()

        words = model.records_of_epoch(epoch)[(cluster, number)]
        ip, qp = signed(words[3] >> 16, 16), signed(words[3], 16)
        shift = model.clusters[cluster].dump_shift
        expected = amplitude * 31 * epoch_samples / 2 ** shift
        result = {
            "epoch": epoch,
            "tracking": (words[0] >> 16) & 1,
            "slip": (words[0] >> 15) & 1,
            "pe": signed(words[4] >> 16, 16) / 65536,
            "de": signed(words[4], 16),
            "power": (ip * ip + qp * qp) / expected ** 2,
            "freq_error": signed(words[5], 32) / 2 ** 40 * SAMPLE_RATE - doppler,
        }
        results.append(result)
        if verbose:
            print(f"  epoch {epoch:3d} tracking {result['tracking']} slip {result['slip']} "
                  f"pe {result['pe']:+.4f} cycle  prompt power {result['power']:.3f}  "
                  f"de {result['de']:+6d}  staged freq error {result['freq_error']:+9.2f} Hz")
    return results


def _check_tracking(epoch_samples, epochs, doppler, aid_error, code_error):
    print(f"tracking: {epoch_samples} samples per epoch, Doppler {doppler} Hz, "
          f"aid off by {aid_error} Hz, code off by {code_error} chip")
    results = _track(epoch_samples, epochs, doppler, aid_error, code_error)
    settled = results[-5:]
    early = max(abs(result["pe"]) for result in results[3:6])
    late = max(abs(result["pe"]) for result in settled)
    power = min(result["power"] for result in settled)
    print(f"  phase error {early:.4f} cycle after the start, {late:.4f} at the end, "
          f"prompt power at least {power:.3f} of a matched tone")
    return late < early and late < 0.05 and power > 0.7


def _check_speed():
    model = CptModel()
    samples = tone_samples(2000, 1000.0, 5.0, 1, 40, 30)
    begin = time.perf_counter()
    for i, q in samples:
        model.sample(i, q)
    model.epoch()
    seconds = time.perf_counter() - begin
    print(f"speed: one 32-beam epoch of 2000 samples in {seconds:.2f} s")
    return seconds < 2.0


def _selftest(long_epochs):
    checks = [
        _check_cordic(),
        _check_hermite(),
        _check_tracking(1600, 30, 12345.6, 300.0, 0.3),
        _check_speed(),
    ]
    if long_epochs:
        checks.append(_check_tracking(32000, 30, -23456.7, 20.0, 0.3))
    print("SELFTEST PASS" if all(checks) else "SELFTEST FAIL")
    return all(checks)


def main():
    parser = argparse.ArgumentParser(description="Pennywort-CPT reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-check")
    parser.add_argument("--long", action="store_true", help="add a run with 1 ms epochs")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.error("nothing to do, give --selftest")
    return 0 if _selftest(arguments.long) else 1


if __name__ == "__main__":
    sys.exit(main())
