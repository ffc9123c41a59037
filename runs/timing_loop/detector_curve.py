#!/usr/bin/env python3
"""Timing detector of the reference model with the timing loop open, against a fixed timing offset.

For each offset tau (in samples from the true alignment) six noise-free runs of 700 index cycles
at three lanes, carrier on the middle lane's center, KP_TIMING and KI_TIMING 0, mu at 32,768.
Over cycle ends 260 on it prints the circular mean of D = phiA - phiB - REF_TIMING (degrees) with
its resultant length, the share of cycle ends with d = 1, and the mean of 128 score / S.
usage: runs/timing_loop/detector_curve.py [WORKERS]
"""

import math
import os
import sys
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cpm_model
from cpm_source import CpmSource
from make_cases import TIMING_ALIGNED, Case, Stimulus, lane_carrier

cpm_model.KP_TIMING_DEFAULT = 0
cpm_model.KI_TIMING_DEFAULT = 0
LANES = 3
OFFSETS = [step / 16 for step in range(-16, 17)]
SEEDS = range(1, 7)


def run(job):
    tau, seed = job
    lane = (LANES - 1) // 2
    source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, LANES), phase=0.7 * seed,
                       timing=TIMING_ALIGNED + tau / 4)
    stimulus = Stimulus()
    stimulus.segment("run")
    stimulus.samples(source.samples(8 * 700))
    result = Case("curve", "", stimulus.last_edge() + 60, stimulus, lanes=LANES).simulate()
    rows = []
    for cycle in result.cycle_ends[260:]:
        difference = cpm_model.signed(cycle.phase_a - cycle.phase_b - cpm_model.REF_TIMING_DEFAULT, 16)
        window = cycle.windows[lane]
        share = 128 * (cycle.magnitude_a[lane] + cycle.magnitude_b[lane]) / window[4]
        rows.append((difference, cycle.decision, share))
    return tau, rows


def main():
    workers = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    with Pool(workers) as pool:
        done = pool.map(run, [(tau, seed) for tau in OFFSETS for seed in SEEDS])
    print("tau (samples)   D mean (deg)   resultant   d = 1   128 score / S")
    for tau in OFFSETS:
        rows = [row for t, part in done if t == tau for row in part]
        x = sum(math.cos(row[0] * math.pi / 32768) for row in rows) / len(rows)
        y = sum(math.sin(row[0] * math.pi / 32768) for row in rows) / len(rows)
        print(f"{tau:+13.4f}   {math.degrees(math.atan2(y, x)):12.1f}   {math.hypot(x, y):9.2f}   "
              f"{sum(row[1] for row in rows) / len(rows):5.2f}   {sum(row[2] for row in rows) / len(rows):13.1f}")


if __name__ == "__main__":
    main()
