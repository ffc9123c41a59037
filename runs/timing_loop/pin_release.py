#!/usr/bin/env python3
"""Cycle ends from the switch to noise until the coherence average C is no longer above twice the
winner's spread, in the 80 signal-loss runs of model/lock_runs.py (1,000 cycle ends of noise each).

usage: runs/timing_loop/pin_release.py [WORKERS]
"""

import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model"))

import lock_runs
from make_cases import Case, Stimulus, center_source, noise_source

NOISE_CYCLES = 1000


def run(job):
    seed, kind, lanes = job
    lane = (lanes - 1) // 2
    switch = 8 * lock_runs.LOSS_SIGNAL_CYCLES
    stimulus = Stimulus()
    stimulus.samples(center_source(seed, 0, lane=lane, lanes=lanes).samples(switch))
    stimulus.samples(noise_source(kind, seed).samples(8 * NOISE_CYCLES))
    cycles = Case("release", "", stimulus.last_edge() + 60, stimulus, lanes=lanes).simulate().cycle_ends
    first = next(k for k, cycle in enumerate(cycles) if cycle.sample >= switch)
    for k in range(first, len(cycles)):
        if cycles[k].coherence <= 2 * cycles[k].windows[cycles[k].winner][4]:
            return k - first
    return None


def main():
    workers = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    jobs = [(seed, kind, lanes) for lanes in lock_runs.LOSS_LANES for kind in lock_runs.NOISE_KINDS
            for seed in range(1, 21)]
    with Pool(workers) as pool:
        delays = pool.map(run, jobs)
    if None in delays:
        print(f"FAIL pin release: C stays above 2 S in {delays.count(None)} runs")
        return 1
    delays.sort()
    print(f"cycle ends after the switch until C <= 2 S, {len(delays)} runs: min {delays[0]}, "
          f"median {delays[len(delays) // 2]}, max {delays[-1]}, over 256: {sum(1 for d in delays if d > 256)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
