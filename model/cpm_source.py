"""Multi-h CPM test signal at about four samples per symbol, quantized to 12-bit I/Q."""

import math
import random


def rc_phase(t, length):
    # Phase response q(t) of an LRC pulse, t in symbols
    if t <= 0.0:
        return 0.0
    if t >= length:
        return 0.5
    return t / (2.0 * length) - math.sin(2.0 * math.pi * t / length) / (4.0 * math.pi)


def rec_phase(t, length):
    if t <= 0.0:
        return 0.0
    if t >= length:
        return 0.5
    return t / (2.0 * length)


class CpmSource:
    """ARTM-style multi-h CPM with carrier, timing, noise and level impairments.

    Sample n lies at symbol time timing + n * rate, where rate is 1/4 symbol
    per sample scaled by (1 + drift). Symbol k uses h = 4/16 when k + h_phase
    is even and 5/16 otherwise. Noise is in LSB rms per rail.
    """

    def __init__(self, seed, level=1760.0, carrier=0.0, phase=0.0, timing=0.0, drift=0.0,
                 noise=0.0, binary=False, h_phase=0):
        self.random = random.Random(seed)
        self.level = level
        self.carrier = carrier
        self.phase = phase
        self.timing = timing
        self.rate = 0.25 * (1.0 + drift)
        self.noise = noise
        self.h_phase = h_phase
        if binary:
            self.alphabet = (-1, 1)
            self.pulse_length = 1
            self.pulse = rec_phase
        else:
            self.alphabet = (-3, -1, 1, 3)
            self.pulse_length = 3
            self.pulse = rc_phase
        self.symbols = {}
        self.first_symbol = None
        self.settled = [0]

    def index(self, k):
        return 4 if (k + self.h_phase) % 2 == 0 else 5

    def symbol(self, k):
        if k not in self.symbols:
            self.symbols[k] = self.random.choice(self.alphabet)
        return self.symbols[k]

    def settled_phase(self, k):
        # Sum of h * symbol in units of 1/16 over the symbols whose pulses have ended
        if self.first_symbol is None:
            self.first_symbol = k
        assert k >= self.first_symbol, "samples must be generated in time order"
        while len(self.settled) <= k - self.first_symbol:
            j = self.first_symbol + len(self.settled) - 1
            self.settled.append(self.settled[-1] + self.index(j) * self.symbol(j))
        return self.settled[k - self.first_symbol]

    def gaussian(self):
        # Box-Muller on random(), whose sequence Python keeps stable across versions
        u = 1.0 - self.random.random()
        v = self.random.random()
        return math.sqrt(-2.0 * math.log(u)) * math.cos(2.0 * math.pi * v)

    def cpm_phase(self, t):
        last = math.floor(t)
        first = last - self.pulse_length + 1
        phase = self.settled_phase(first) * math.pi / 16.0
        for k in range(first, last + 1):
            phase += 2.0 * math.pi * self.index(k) / 16.0 * self.symbol(k) * self.pulse(t - k, self.pulse_length)
        return phase

    def sample(self, n):
        t = self.timing + n * self.rate
        angle = self.cpm_phase(t) + 2.0 * math.pi * self.carrier * n + self.phase
        real = self.level * math.cos(angle)
        imag = self.level * math.sin(angle)
        if self.noise:
            real += self.noise * self.gaussian()
            imag += self.noise * self.gaussian()
        return quantize(real), quantize(imag)

    def samples(self, count, start=0):
        return [self.sample(n) for n in range(start, start + count)]

    def index_at(self, position):
        """h in 1/16 of the symbol whose start lies nearest to the sample instant `position`."""
        return self.index(round(self.timing + position * self.rate))


class NoiseSource:
    """Input without a signal at the documented level.

    The phase kind has a constant magnitude and a new uniformly random phase on every
    sample. The gaussian kind is complex Gaussian noise of `level` LSB rms, split evenly
    over the two rails.
    """

    def __init__(self, seed, kind, level=1760.0):
        assert kind in ("phase", "gaussian")
        self.random = random.Random(seed)
        self.kind = kind
        self.level = level

    def sample(self):
        if self.kind == "phase":
            angle = 2.0 * math.pi * self.random.random()
            return quantize(self.level * math.cos(angle)), quantize(self.level * math.sin(angle))
        rail = self.level / math.sqrt(2.0)
        return tuple(quantize(rail * math.sqrt(-2.0 * math.log(1.0 - self.random.random())) *
                              math.cos(2.0 * math.pi * self.random.random())) for _ in range(2))

    def samples(self, count):
        return [self.sample() for _ in range(count)]


def quantize(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


def sample_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)
