#!/usr/bin/env python3
"""Harmonics of the mean 16th power of the test signal, as seen by the lines at +-1/16."""

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_source import rc_phase

PULSE_LENGTH = 3
POINTS = 4096
PERIOD = 4


def index(k):
    return 4 if k % 2 == 0 else 5


def pulse_mean(h, q):
    # Mean of exp(j 2 pi h a q) over the symbols -3, -1, 1, 3, in units of 1/16
    return (math.cos(2 * math.pi * h * q) + math.cos(6 * math.pi * h * q)) / 2


def mean_power(t):
    """Mean of the 16th power at symbol time t; symbol 0 is the first h = 4/16 symbol."""
    last = math.floor(t)
    first = last - PULSE_LENGTH + 1
    value = 1.0
    for k in range(first, last + 1):
        value *= pulse_mean(index(k), rc_phase(t - k, PULSE_LENGTH))

    # Each settled h = 5/16 symbol turns the 16th power by an odd multiple of pi
    settled = sum(1 for k in range(-PERIOD * 4, first) if index(k) == 5)
    return value * (-1) ** settled


def harmonic(values, k):
    return sum(v * cmath.exp(-2j * math.pi * k * n / POINTS) for n, v in enumerate(values)) / POINTS


def main():
    values = [mean_power(PERIOD * n / POINTS) for n in range(POINTS)]

    # k in units of 1/16 cycle per sample, that is 1/(4 symbols)
    print(f"{'harmonic':>10s} {'magnitude':>10s} {'phase (deg)':>12s}")
    coefficients = {}
    for k in (1, 15, 17, 31, 33):
        coefficients[k] = harmonic(values, k)
        print(f"{k:7d}/16 {abs(coefficients[k]):10.5f} {math.degrees(cmath.phase(coefficients[k])):12.1f}")

    c1 = abs(coefficients[1])
    c17 = abs(coefficients[17])
    print(f"17/16 over 1/16: {c17 / c1:.2f}")
    print(f"line magnitude on a symbol start over half a sample off: {(c1 + c17) / abs(c17 - c1):.2f}")
    print(f"phiA - phiB per sample: {45 + 720 * c17 / (c1 + c17):.0f} degrees on a symbol start, 765 on average")
    print(f"share of the 16th power's power in its mean: {100 * sum(v * v for v in values) / POINTS:.2f}%")


if __name__ == "__main__":
    main()
