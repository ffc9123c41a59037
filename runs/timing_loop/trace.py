#!/usr/bin/env python3
"""Cycle ends of one center or drift run of model/timing_runs.py, every STEP cycle ends and at
every change of winner.

usage: runs/timing_loop/trace.py MODEL_DIR center SEED LANES NOISE [STEP]
       runs/timing_loop/trace.py MODEL_DIR drift SEED LANES DRIFT [STEP]
MODEL_DIR is a model/ folder, this checkout's or an earlier commit's with model/timing_runs.py
copied in. off is the first strobe's offset of that index cycle from the nearest symbol start,
in samples; scores are the lanes' magA + magB over 2^10.
"""

import os
import sys

sys.path.insert(0, os.path.abspath(sys.argv[1]))

import timing_runs
from cpm_source import CpmSource
from make_cases import CENTER_CYCLES, TIMING_ALIGNED, lane_carrier

kind, seed, lanes, option = sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), float(sys.argv[5])
step = int(sys.argv[6]) if len(sys.argv) > 6 else 50
if kind == "center":
    lane, offset, h_phase, phase = timing_runs.center_draw(seed, lanes)
    source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, lanes), phase=phase,
                       timing=TIMING_ALIGNED + offset / 4, noise=option, h_phase=h_phase)
    samples = CENTER_CYCLES * 8 + 1100
else:
    lane = (lanes - 1) // 2
    source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, lanes), phase=0.3 * seed,
                       timing=TIMING_ALIGNED, drift=option)
    samples = timing_runs.DRIFT_SAMPLES
result, words, record = timing_runs.simulate(source, samples, lanes)
print(f"carrier on lane {lane}")
cycles = result.cycle_ends
for k, cycle in enumerate(cycles):
    changed = k > 0 and cycles[k - 1].winner != cycle.winner
    if k % step and not changed:
        continue
    first = cycle.count - cycle.length + 1
    time = timing_runs.symbol_time(source, record, first)
    off = (time - round(time)) / source.rate
    scores = [(a + b) >> 10 for a, b in zip(cycle.magnitude_a, cycle.magnitude_b)]
    print(f"k {k:5d} winner {cycle.winner} d {cycle.decision} lock {cycle.lock} held {int(cycle.held[0])} "
          f"count {cycle.counter:3d} mu {cycle.mu:6d} off {off:+.3f} eT {cycle.timing_error:6d} "
          f"C {cycle.coherence:11d} scores {scores} lines {cycle.magnitude_a[cycle.winner] >> 10}/"
          f"{cycle.magnitude_b[cycle.winner] >> 10}")
