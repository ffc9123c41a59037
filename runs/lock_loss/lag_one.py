#!/usr/bin/env python3
"""Lag-one correlation of the west samples over a sliding window, for the signal and for noise alone.

|sum z[n] conj(z[n-1])| / sum |z[n]|^2 over N samples, for five seeds of 20,000 samples each of the
signal at 30 LSB rms and of the two noises of make lock-runs. The block has no such unit.

usage: runs/lock_loss/lag_one.py
"""

import os
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from make_cases import center_source, noise_source


def correlation(values, length):
    z = numpy.array([complex(i, q) for i, q in values])
    products = z[1:] * numpy.conj(z[:-1])
    powers = numpy.abs(z[1:]) ** 2
    window = numpy.ones(length)
    return numpy.abs(numpy.convolve(products, window, "valid")) / numpy.convolve(powers, window, "valid")


def main():
    print("window, input: quantiles 0, 1, 50, 99 and 100%")
    for length in (256, 2048):
        inputs = (("signal, 30 LSB rms", lambda seed: center_source(seed, 0, noise=30)),
                  ("constant magnitude, random phase", lambda seed: noise_source("phase", seed)),
                  ("Gaussian", lambda seed: noise_source("gaussian", seed)))
        for name, source in inputs:
            values = numpy.concatenate([correlation(source(seed).samples(20000), length) for seed in range(1, 6)])
            figures = " ".join(f"{value:.3f}" for value in numpy.quantile(values, [0, 0.01, 0.5, 0.99, 1]))
            print(f"{length:5d} samples, {name}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
