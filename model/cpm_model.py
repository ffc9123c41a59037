"""Bit-exact and cycle-exact reference model of cpm_sync."""

from bisect import bisect_right
from collections import deque

# Package
LANES = 3
SHIFT_DEFAULT = 0xBABB
KP_TIMING_DEFAULT = -256
KI_TIMING_DEFAULT = -1
KP_CARRIER_DEFAULT = 4096
KI_CARRIER_DEFAULT = 64
REF_TIMING_DEFAULT = 16000
REF_CARRIER_DEFAULT = 0
LOCK_THRESHOLD_DEFAULT = 0x0080
LOCK_COUNT_DEFAULT = 8

SKID_DEPTH = 32
SKID_THRESHOLD = 20
DELAY = 1048
DELAY_DECISION = 1024
WINDOW_CYCLES = 256
MU_RESET = 32768
MU_HIGH = 73728
MU_LOW = -8192
STEP_LIMIT = 1024
COHERENCE_NUMERATOR = 19
COHERENCE_SHIFT = 7
COHERENCE_SMOOTHING = 8
LOCK_COUNT_UNIT = 16
LOCK_COUNTER_LIMIT = 255

# Configuration map
ADDRESS_SHIFT = 0x01
ADDRESS_KP_TIMING = 0x02
ADDRESS_KI_TIMING = 0x03
ADDRESS_KP_CARRIER = 0x04
ADDRESS_KI_CARRIER = 0x05
ADDRESS_REF_TIMING = 0x06
ADDRESS_REF_CARRIER = 0x07
ADDRESS_LOCK_THRESHOLD = 0x08
ADDRESS_LOCK_COUNT = 0x09
ADDRESS_LANE_OFFSET = 0x10
ADDRESS_STATUS = 0x80

# Quarter-wave table and line phasors
SINE_TABLE = (
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690, 737,
    783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411,
    1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
    1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046,
    2047,
)
LINE_COS = (4096, 3784, 2896, 1567, 0, -1567, -2896, -3784)
LINE_SIN = (0, 1567, 2896, 3784, 4096, 3784, 2896, 1567)
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


# Arithmetic

def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def square(a, b, shift):
    product = (a + b) * (a - b)
    cross = 2 * a * b
    return sat(rhu(product, shift), 12), sat(rhu(cross, shift), 12)


def lane_sine_cosine(theta):
    index = ((theta + 128) & 0xFFFF) >> 8
    quadrant = index >> 6
    r = index & 63
    if quadrant == 0:
        return SINE_TABLE[r], SINE_TABLE[64 - r]
    if quadrant == 1:
        return SINE_TABLE[64 - r], -SINE_TABLE[r]
    if quadrant == 2:
        return -SINE_TABLE[r], -SINE_TABLE[64 - r]
    return -SINE_TABLE[64 - r], SINE_TABLE[r]


def magnitude(real, imag):
    real = abs(real)
    imag = abs(imag)
    return max(real, imag) + rhu(min(real, imag), 1)


def cordic_phase(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(12):
        if y >= 0:
            x, y, z = x + rhu(y, i), y - rhu(x, i), z + ATAN[i]
        else:
            x, y, z = x - rhu(y, i), y + rhu(x, i), z - ATAN[i]
    assert abs(x) < (1 << 25) and abs(y) < (1 << 25)
    return z & 0xFFFF


# Configuration registers

class Config:
    """Register write history, so each stage reads the value it would see."""

    def __init__(self, lanes, defaults=None):
        self.lanes = lanes
        self.defaults = {
            "shift": SHIFT_DEFAULT,
            "kp_timing": KP_TIMING_DEFAULT,
            "ki_timing": KI_TIMING_DEFAULT,
            "kp_carrier": KP_CARRIER_DEFAULT,
            "ki_carrier": KI_CARRIER_DEFAULT,
            "ref_timing": REF_TIMING_DEFAULT,
            "ref_carrier": REF_CARRIER_DEFAULT,
            "lock_threshold": LOCK_THRESHOLD_DEFAULT,
            "lock_count": LOCK_COUNT_DEFAULT,
        }
        if defaults:
            self.defaults.update(defaults)
        for k in range(lanes):
            self.defaults.setdefault(("lane_offset", k), 32 * k - 16 * (lanes - 1))
        self.edges = {name: [] for name in self.defaults}
        self.values = {name: [] for name in self.defaults}
        self.reset(-1)

    def reset(self, edge):
        for name, value in self.defaults.items():
            self.store(name, value, edge)
        self.first_beat = True
        self.packet_address = 0
        self.packet_beats = 0

    def store(self, name, value, edge):
        self.edges[name].append(edge)
        self.values[name].append(value)

    def read(self, name, stage_edge):
        # A register read at stage edge e sees the value loaded at e-1 or earlier.
        position = bisect_right(self.edges[name], stage_edge - 1) - 1
        return self.values[name][position]

    def write(self, address, data, edge):
        if address == ADDRESS_SHIFT:
            self.store("shift", data & 0xFFFF, edge)
        elif address == ADDRESS_KP_TIMING:
            self.store("kp_timing", signed(data, 16), edge)
        elif address == ADDRESS_KI_TIMING:
            self.store("ki_timing", signed(data, 16), edge)
        elif address == ADDRESS_KP_CARRIER:
            self.store("kp_carrier", signed(data, 16), edge)
        elif address == ADDRESS_KI_CARRIER:
            self.store("ki_carrier", signed(data, 16), edge)
        elif address == ADDRESS_REF_TIMING:
            self.store("ref_timing", data & 0xFFFF, edge)
        elif address == ADDRESS_REF_CARRIER:
            self.store("ref_carrier", data & 0xFFFF, edge)
        elif address == ADDRESS_LOCK_THRESHOLD:
            self.store("lock_threshold", data & 0xFFFF, edge)
        elif address == ADDRESS_LOCK_COUNT:
            self.store("lock_count", data & 0xF, edge)
        elif ADDRESS_LANE_OFFSET <= address < ADDRESS_LANE_OFFSET + self.lanes:
            self.store(("lane_offset", address - ADDRESS_LANE_OFFSET), signed(data, 16), edge)

    def beat(self, address, data, last, edge, reply_pending):
        """One configuration beat at its write edge; True for an honoured status request."""
        if self.first_beat:
            self.packet_address = address
            self.packet_beats = 0
        self.first_beat = bool(last)
        self.packet_beats += 1
        if self.packet_address != ADDRESS_STATUS:
            self.write(address, data, edge)
            return False
        return bool(last) and self.packet_beats == self.lanes + 4 and not reply_pending


# Interpolator and index-cycle grid

class Output:
    __slots__ = ("count", "sample", "i", "q", "g", "excluded", "start", "end", "length")


class Farrow:
    def __init__(self):
        self.reset()

    def reset(self):
        self.taps = []
        self.count = 0
        self.position = 0
        self.length = 8
        self.mu = MU_RESET

    def push(self, sample_i, sample_q, sample_index, loop):
        """E2 of one valid sample: returns the output made from it, or None while the taps fill."""
        self.taps.append((sample_i, sample_q))
        if len(self.taps) > 4:
            del self.taps[0]
        if len(self.taps) < 4:
            return None

        output = Output()
        output.count = self.count
        output.sample = sample_index
        self.count += 1

        # Cycle start takes the pending interval and slip
        if self.position == 0:
            self.mu = loop.mu
            self.length = 8 + loop.slip
            loop.slip = 0
        c = self.position
        output.start = c == 0
        output.end = c == self.length - 1
        output.length = self.length
        output.excluded = False
        if self.length == 8:
            output.g = c
        elif self.length == 9:
            output.g = c - 1
            if c == 0:
                output.g = 7
                output.excluded = True
        else:
            output.g = c + 1
        self.position = 0 if output.end else c + 1

        m = rhu(self.mu, 6)
        values = []
        for rail in (0, 1):
            x0, x1, x2, x3 = (tap[rail] for tap in self.taps)
            v2 = x3 - x2 - x1 + x0
            v1 = -x3 + 3 * x2 - x1 - x0
            w = rhu(v1 * 1024 + v2 * m, 9)
            assert -(1 << 16) <= w < (1 << 16)
            values.append(sat(rhu(x1 * 4096 + w * m, 12), 12))
        output.i, output.q = values
        return output


# Lanes

def partial_magnitude(partial):
    # Sum of both lines' magnitudes, the same for a word stored unsigned by s
    return magnitude(partial[0], partial[1]) + magnitude(partial[2], partial[3])


class Lane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.theta = 0
        self.partial = [0, 0, 0, 0]
        self.window = [0, 0, 0, 0]
        self.spread = 0
        self.fill = 0
        self.cycles = 0
        self.stored = deque()

    def take(self, z_i, z_q, output, offset):
        """E14 to E18 of one output; returns the window sums after a cycle end."""
        sine, cosine = lane_sine_cosine(self.theta)
        self.theta = (self.theta + offset) & 0xFFFF
        m_i = sat(rhu(z_i * cosine + z_q * sine, 11), 12)
        m_q = sat(rhu(z_q * cosine - z_i * sine, 11), 12)

        if output.excluded:
            terms = (0, 0, 0, 0)
        else:
            c = LINE_COS[output.g]
            s = LINE_SIN[output.g]
            terms = (
                sat(rhu(m_i * c + m_q * s, 12), 13),
                sat(rhu(m_q * c - m_i * s, 12), 13),
                sat(rhu(m_i * c - m_q * s, 12), 13),
                sat(rhu(m_q * c + m_i * s, 12), 13),
            )
        if output.start:
            self.partial = list(terms)
        else:
            self.partial = [sat(p + t, 16) for p, t in zip(self.partial, terms)]
        if not output.end:
            return None

        # Window update at the cycle end
        sign = -1 if self.cycles % 2 else 1
        self.cycles += 1
        spread = partial_magnitude(self.partial)
        if self.fill == 0:
            self.window = [sign * p for p in self.partial]
            self.spread = spread
        elif self.fill < WINDOW_CYCLES:
            self.window = [w + sign * p for w, p in zip(self.window, self.partial)]
            self.spread += spread
        else:
            oldest = self.stored.popleft()
            self.window = [w + sign * (p - o) for w, p, o in zip(self.window, self.partial, oldest)]
            self.spread += spread - partial_magnitude(oldest)
        self.stored.append(tuple(self.partial))
        self.fill = min(self.fill + 1, WINDOW_CYCLES)
        assert all(-(1 << 23) <= w < (1 << 23) for w in self.window)
        assert 0 <= self.spread < (1 << 25)
        return tuple(self.window) + (self.spread,)


# Reduction and loop filters

class CycleEnd:
    """Everything known about one index-cycle end, filled in as it passes E18 to E30."""

    def __init__(self, output, accept_edge, windows):
        self.count = output.count
        self.sample = output.sample
        self.length = output.length
        self.edge0 = accept_edge
        self.windows = windows


class Loop:
    def __init__(self):
        self.reset()

    def reset(self):
        self.mu = MU_RESET
        self.slip = 0
        self.carrier_integrator = 0
        self.timing_integrator = 0


class Reduce:
    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.cycles = 0
        self.lock_counter = 0
        self.held = False
        self.held_winner = 0
        self.held_decision = 0
        self.coherence = 0
        self.holder = 0
        self.previous_winner = 0
        self.previous_decision = 0
        self.holder_coherent = True
        self.a_stronger = [True] * self.lanes
        self.pinned = False
        self.holder_unlocked = True
        self.ever_held = False

    def select(self, magnitude_a, magnitude_b, scores):
        # The holder is the winner chosen at the last E21, not the copy loaded at E28, because
        # cycle ends can be seven edges apart. A lane must beat the holder by half the holder's
        # score to take over, since at a lane's center the self-noise of a neighbor whose line is
        # nulled can outscore the line, and its phases then pull the timing loop. From the first
        # full window on, the holder adds the line that was its stronger at the last cycle end
        # and half the other, so that a fade of one line costs it less, and its whole score while
        # its coherence flag, set at the last cycle end, is up, or twice its score while that flag is
        # up and lock was not held, so that a neighbor or the mirror lane that won on the partial
        # windows gives way to the center lane before lock. While the pin set at the last cycle end
        # is up, the held winner wins whatever the scores.
        if self.pinned:
            return self.held_winner
        held = list(scores)
        a, b, score = magnitude_a[self.holder], magnitude_b[self.holder], scores[self.holder]
        if self.cycles < WINDOW_CYCLES - 1:
            held[self.holder] = score + (a >> 1) + (b >> 1)
        elif self.holder_coherent and self.holder_unlocked:
            held[self.holder] = 3 * score
        elif self.holder_coherent:
            held[self.holder] = score + a + b
        elif self.a_stronger[self.holder]:
            held[self.holder] = score + a + (b >> 1)
        else:
            held[self.holder] = score + (a >> 1) + b
        return max(range(self.lanes), key=lambda k: (held[k], -k))

    def finish(self, cycle, config, loop):
        """E19 to E30 of one cycle end, with each field read at its stage edge."""
        e0 = cycle.edge0

        # Magnitudes and winner
        cycle.magnitude_a = [magnitude(w[0], w[1]) for w in cycle.windows]
        cycle.magnitude_b = [magnitude(w[2], w[3]) for w in cycle.windows]
        scores = [a + b for a, b in zip(cycle.magnitude_a, cycle.magnitude_b)]
        winner = self.select(cycle.magnitude_a, cycle.magnitude_b, scores)
        self.a_stronger = [a >= b for a, b in zip(cycle.magnitude_a, cycle.magnitude_b)]
        self.holder = winner
        cycle.winner = winner
        cycle.score = scores[winner]
        offset = config.read(("lane_offset", winner), e0 + 21)

        # Phases
        window = cycle.windows[winner]
        cycle.phase_a = cordic_phase(window[0], window[1])
        cycle.phase_b = cordic_phase(window[2], window[3])

        # Coherence margin
        # Noise at the held input level scores as high as the signal. We compare instead the
        # score with 19/128 of the window's sum of partial-sum magnitudes (noise 0.08, signal
        # 0.19), averaged over about 256 cycle ends and started from zero, because a single
        # window of noise reaches 0.185.
        spread = window[4]
        margin = (cycle.score << COHERENCE_SHIFT) - COHERENCE_NUMERATOR * spread
        full = self.cycles >= WINDOW_CYCLES - 1
        if not full:
            self.coherence = 0
        elif self.cycles == WINDOW_CYCLES - 1:
            self.coherence = -COHERENCE_NUMERATOR * spread
        else:
            self.coherence += (margin - self.coherence) >> COHERENCE_SMOOTHING
        assert -(1 << 33) <= self.coherence < (1 << 33)
        cycle.coherence = self.coherence
        # The winner is the next holder. Its flag is up while C is above minus 8 times its spread,
        # that is while its average score is above 11/128 of the spread, just above noise. The
        # next cycle end's winner is pinned to the held winner while lock is held, as it stands
        # before this cycle end's update, and C is above twice the spread. After the signal ends C
        # falls below that after about 150 cycle ends, mostly before the window holds noise alone,
        # and a winner that changes on noise then counts a held lock down.
        self.holder_coherent = self.coherence > -(spread << 3)
        self.pinned = self.held and self.coherence > (spread << 1)
        self.holder_unlocked = not self.held

        # Errors, decision and lock
        difference = (cycle.phase_a - cycle.phase_b - config.read("ref_timing", e0 + 28)) & 0xFFFF
        decision = ((difference >> 15) ^ (difference >> 14)) & 1
        # No timing error leaves while one of the winner's lines is under half the other. The weak
        # line's phase then carries the data's self-noise, which can hold the error off zero for
        # hundreds of cycle ends and walk mu to the stable point a quarter sample away, where d
        # is wrong.
        # Once lock has been held, no timing error leaves from a cycle end whose decision differs from
        # the last held one either, because its error points at the stable point a quarter sample
        # away. This stays after the hold ends, so that a fade that turned d and ran the count out
        # does not then walk mu there.
        line_a = cycle.magnitude_a[winner]
        line_b = cycle.magnitude_b[winner]
        unbalanced = 2 * min(line_a, line_b) < max(line_a, line_b)
        turned = self.ever_held and decision != self.held_decision
        timing_error = 0 if unbalanced or turned else signed(difference, 15)
        carrier_error = signed(cycle.phase_a + cycle.phase_b - config.read("ref_carrier", e0 + 28), 16)
        stable = winner == self.previous_winner and decision == self.previous_decision
        coherent = full and self.coherence > 0

        # LOCK_COUNT is in steps of 16 cycle ends, and status beat 0 shows the counter over 16.
        # Once held, lock rides through fades of the lines, in which the score and the average
        # drop for hundreds of cycle ends while winner and decision stay right, and it is shown
        # only at cycle ends that agree with the held winner and decision.
        good = (cycle.score >> 10) >= config.read("lock_threshold", e0 + 28) and coherent
        if not self.held:
            if good and stable:
                self.lock_counter = min(self.lock_counter + 1, LOCK_COUNTER_LIMIT)
            else:
                self.lock_counter = 0
            if self.lock_counter >= LOCK_COUNT_UNIT * config.read("lock_count", e0 + 28):
                self.held = True
                self.ever_held = True
                self.held_winner = winner
                self.held_decision = decision
        elif winner == self.held_winner and decision == self.held_decision:
            if good:
                self.lock_counter = min(self.lock_counter + 1, LOCK_COUNTER_LIMIT)
        elif self.lock_counter > 1:
            self.lock_counter -= 1
        else:
            self.lock_counter = 0
            self.held = False
        agrees = winner == self.held_winner and decision == self.held_decision
        self.previous_winner = winner
        self.previous_decision = decision
        self.cycles += 1
        cycle.decision = decision
        cycle.lock = int(self.held and agrees)
        cycle.held = int(self.held)
        cycle.lock_counter = self.lock_counter // LOCK_COUNT_UNIT
        cycle.cycles = self.cycles & 0xFFFF
        cycle.timing_error = timing_error
        cycle.carrier_error = carrier_error

        # Carrier filter
        kp = config.read("kp_carrier", e0 + 29)
        ki = config.read("ki_carrier", e0 + 29)
        loop.carrier_integrator = sat(loop.carrier_integrator + carrier_error * ki, 32)
        cycle.nco = sat(carrier_error * kp + loop.carrier_integrator + offset * 4096, 32)

        # Timing filter
        kp = config.read("kp_timing", e0 + 29)
        ki = config.read("ki_timing", e0 + 29)
        # The step takes the integrator before this cycle end's update, shifted down by 4. The
        # integrator runs only while lock is held and is cleared otherwise, so the loop is of
        # first order until lock, as acquisition was tuned, and while held it carries symbol
        # clock drift through the cycle ends whose error is zero.
        step = rhu(timing_error * kp + (loop.timing_integrator >> 4), 16)
        if self.held:
            loop.timing_integrator = sat(loop.timing_integrator + timing_error * ki, 32)
        else:
            loop.timing_integrator = 0
        step = max(-STEP_LIMIT, min(STEP_LIMIT, step))
        mu = loop.mu + step
        if mu >= MU_HIGH:
            mu -= 65536
            loop.slip = 1
        elif mu < MU_LOW:
            mu += 65536
            loop.slip = -1
        loop.mu = mu
        cycle.step = step
        cycle.mu = mu


# Delay line and tags

class DelayLine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.outputs = {}
        self.decision_counts = []
        self.decisions = []

    def add_decision(self, cycle, edge):
        self.decision_counts.append(cycle.count)
        self.decisions.append((cycle.decision, cycle.lock, edge))

    def tag(self, count, tag_edge):
        """Tagged word of output `count`, formed at tag_edge (E9 of the slot that sends it)."""
        output = self.outputs.pop(count)
        position = bisect_right(self.decision_counts, count + DELAY_DECISION) - 1
        decision = lock = 0
        if position >= 0:
            decision, lock, edge = self.decisions[position]
            assert edge < tag_edge, "decision not ready at the tag stage"
        # A seven-output cycle skips position 0, so its first output strobes the symbol that starts there
        strobe = int((output.g in (0, 4) and not output.excluded) or (output.start and output.length == 7))
        index_position = int(output.g >= 4) ^ decision
        return (lock << 26) | (strobe << 25) | (index_position << 24) | \
            ((output.i & 0xFFF) << 12) | (output.q & 0xFFF)


# East port

class Reply:
    def __init__(self, request_edge):
        self.request_edge = request_edge
        self.cycle = None
        self.ready_edge = None
        self.beats = None
        self.loaded = 0


class TxPort:
    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.fifo = deque()
        self.valid = False
        self.word = (0, 0, 0)
        self.reply = None
        self.pending = False

    def status_beats(self, cycle):
        beats = [(self.lanes << 28) | (cycle.winner << 24) | (cycle.lock << 23) |
                 (cycle.decision << 22) | (cycle.lock_counter << 18) | cycle.cycles]
        for a, b in zip(cycle.magnitude_a, cycle.magnitude_b):
            beats.append(((sat(rhu(a, 9), 16) & 0xFFFF) << 16) | (sat(rhu(b, 9), 16) & 0xFFFF))
        beats.append(cycle.nco & 0xFFFFFFFF)
        beats.append(cycle.mu & 0xFFFFFFFF)
        beats.append((cycle.phase_a << 16) | cycle.phase_b)
        return beats

    def edge(self, t, ready, in_reset, transfers):
        """Transfer and load of the det_ registers at edge t."""
        if self.valid and ready:
            transfers.append((t,) + self.word)
            if self.word[0] and self.word[1]:
                self.pending = False
        if in_reset:
            self.reset()
            return
        if self.valid and not ready:
            return

        reply = self.reply
        if reply is not None and 0 < reply.loaded < len(reply.beats):
            self.load_reply_beat()
        elif reply is not None and reply.loaded == 0 and reply.ready_edge is not None \
                and reply.ready_edge <= t:
            self.load_reply_beat()
        elif self.fifo and self.fifo[0][0] <= t - 1:
            self.word = (0, 0, self.fifo.popleft()[1])
            self.valid = True
        else:
            self.valid = False

    def load_reply_beat(self):
        reply = self.reply
        last = int(reply.loaded == len(reply.beats) - 1)
        self.word = (1, last, reply.beats[reply.loaded])
        self.valid = True
        reply.loaded += 1
        if last:
            self.reply = None

    def push(self, t, word):
        self.fifo.append((t, word))
        assert len(self.fifo) <= SKID_DEPTH, "skid FIFO overflow"


# Test bench side: west driver and det_tready

class WestDriver:
    """Presents beats as the testbench does: GAP idle cycles, then hold until accepted."""

    def __init__(self, beats):
        self.beats = beats
        self.index = 0
        self.present_edge = beats[0][0] + 1 if beats else None
        assert not beats or self.present_edge >= 3, "first beat offered before reset acts"

    def offer(self, t):
        if self.index < len(self.beats) and t >= self.present_edge:
            return self.beats[self.index]
        return None

    def accept(self, t):
        self.index += 1
        if self.index < len(self.beats):
            self.present_edge = t + self.beats[self.index][0] + 1


def ready_levels(runs, cycles):
    levels = []
    for value, count in runs:
        levels.extend([value] * count)
    levels.extend([1] * max(0, cycles + 1 - len(levels)))
    return levels


# Block

class Result:
    def __init__(self):
        self.transfers = []
        self.nco = []
        self.cycle_ends = []
        self.accept_edges = []
        self.sample_edges = []
        self.max_fifo = 0
        self.rx_ready_low = []


class CpmSync:
    def __init__(self, lanes=LANES, defaults=None):
        self.lanes = lanes
        self.config = Config(lanes, defaults)
        self.farrow = Farrow()
        self.lane_units = [Lane(k) for k in range(lanes)]
        self.reduce = Reduce(lanes)
        self.loop = Loop()
        self.delay = DelayLine()
        self.tx = TxPort(lanes)
        self.schedule = {}
        self.rx_ready = False
        self.pending_before = False

    def later(self, edge, order, action, *args):
        self.schedule.setdefault(edge, []).append((order, action, args))

    def reset(self, t):
        self.schedule = {edge: work for edge, work in self.schedule.items() if edge < t}
        self.config.reset(t)
        self.farrow.reset()
        for lane in self.lane_units:
            lane.reset()
        self.reduce.reset()
        self.loop.reset()
        self.delay.reset()
        self.tx.reset()

    # Stage work

    def sample_e2(self, t, sample_i, sample_q, sample_index, accept_edge):
        output = self.farrow.push(sample_i, sample_q, sample_index, self.loop)
        if output is None:
            return
        self.delay.outputs[output.count] = output
        if output.count >= DELAY:
            self.later(accept_edge + 10, 40, self.push_e10, output.count - DELAY)
        self.later(accept_edge + 14, 14, self.lanes_e14, output, accept_edge)

    def lanes_e14(self, t, output, accept_edge):
        shift = [(self.config.read("shift", accept_edge + 3 + 2 * k) >> (4 * (k - 1))) & 0xF
                 for k in (1, 2, 3, 4)]
        z_i, z_q = output.i, output.q
        for sh in shift:
            z_i, z_q = square(z_i, z_q, sh)

        windows = []
        for lane in self.lane_units:
            offset = self.config.read(("lane_offset", lane.index), t)
            windows.append(lane.take(z_i, z_q, output, offset))
        if output.end:
            cycle = CycleEnd(output, accept_edge, windows)
            self.later(accept_edge + 30, 30, self.reduce_e30, cycle)

    def reduce_e30(self, t, cycle):
        self.reduce.finish(cycle, self.config, self.loop)
        self.delay.add_decision(cycle, t - 2)
        self.result.cycle_ends.append(cycle)
        self.result.nco.append((t + 1, cycle.nco & 0xFFFFFFFF, cycle.sample))

        # Status snapshot of the first cycle end whose E19 is at or after w+2
        reply = self.tx.reply
        if reply is not None and reply.cycle is None and cycle.edge0 + 19 >= reply.request_edge + 2:
            reply.cycle = cycle
            reply.beats = self.tx.status_beats(cycle)
            reply.ready_edge = t + 2

    def push_e10(self, t, count):
        self.tx.push(t, self.delay.tag(count, t - 1))

    def config_w1(self, t, address, data, last):
        if self.config.beat(address, data, last, t, self.pending_before):
            self.tx.reply = Reply(t - 1)
            self.tx.pending = True

    # Simulation

    def run(self, resets, beats, ready_runs, cycles):
        result = self.result = Result()
        low_edges = set()
        for edge, length in resets:
            low_edges.update(range(edge, edge + length))
        ready = ready_levels(ready_runs, cycles)
        driver = WestDriver(beats)
        sample_count = 0

        for t in range(cycles + 1):
            in_reset = t < 2 or (t - 2) in low_edges
            self.pending_before = self.tx.pending
            count_before = len(self.tx.fifo)

            # East port
            self.tx.edge(t, ready[t], in_reset, result.transfers)

            # West port
            beat = driver.offer(t)
            accepted = beat is not None and self.rx_ready
            if accepted:
                driver.accept(t)
                result.accept_edges.append(t)
                if not beat[1]:
                    result.sample_edges.append(t)
                    sample_count += 1
            if beat is not None and not self.rx_ready and not in_reset:
                result.rx_ready_low.append(t)
            # rx_tready also falls with the reset pin register, one edge ahead of the units' reset
            self.rx_ready = not in_reset and (t - 1) not in low_edges and count_before < SKID_THRESHOLD

            if in_reset:
                self.reset(t)
                continue

            if accepted:
                _, user, last, data = beat
                if user:
                    self.later(t + 1, 99, self.config_w1, (data >> 16) & 0xFF, data & 0xFFFF, last)
                else:
                    sample_i = signed(data >> 12, 12)
                    sample_q = signed(data, 12)
                    self.later(t + 2, 2, self.sample_e2, sample_i, sample_q, sample_count - 1, t)

            # Stage work due at this edge, reads before writes
            for order, action, args in sorted(self.schedule.pop(t, []), key=lambda work: work[0]):
                action(t, *args)
            result.max_fifo = max(result.max_fifo, len(self.tx.fifo))

        return result
