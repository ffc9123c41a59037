#!/usr/bin/env python3
"""Timing-loop runs of the reference model: many center runs from the true alignment, and long drift runs.

Center runs: the specified signal at 1,760 LSB with the carrier on one lane's offset, timing at
the true alignment, default registers and one sample per cycle, 2,048 index cycles from reset.
Lane, alignment (a symbol start at g = 0 or g = 4), first symbol's h and carrier phase are drawn
from the seed. A run passes when, from cycle end 400 on, the winner is the carrier's lane at every
cycle end and every east sample that carries lock carries the index position of its index cycle,
whose strobe lies within half a sample of a symbol start.

Drift runs: the same signal on the middle lane's center with the symbol clock 40 ppm fast or slow,
noise-free, 90,000 samples. A run passes when every symbol after the first strobe gets exactly one
strobe and every locked strobe lies within 1/8 sample of a symbol start with the right index
position. The first output of a seven-output cycle strobes the symbol start skipped one sample
before it and is judged at that position.
"""

import argparse
import os
import random
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_source import CpmSource
from make_cases import CENTER_CYCLES, CENTER_FROM, TIMING_ALIGNED, Case, Stimulus, lane_carrier

CENTER_LANES = (3, 5)
NOISY_RMS = 30
DRIFTS = (40e-6, -40e-6)
DRIFT_SAMPLES = 90000
DRIFT_TOLERANCE = 0.125
CENTER_TOLERANCE = 0.5


def center_draw(seed, lanes):
    """Lane, alignment in samples, first symbol's h phase and carrier phase of one center run."""
    rng = random.Random(1000003 * lanes + seed)
    return rng.randrange(lanes), 4 * rng.randrange(2), rng.randrange(2), rng.uniform(0.0, 6.283185307179586)


def simulate(source, samples, lanes):
    stimulus = Stimulus()
    stimulus.segment("run")
    stimulus.samples(source.samples(samples))
    case = Case("run", "", stimulus.last_edge() + 60, stimulus, lanes=lanes)
    result = case.simulate()
    words = [data for _, user, _, data in result.transfers if not user]
    record = {count: (sample, interval) for count, sample, interval in case.record}
    return result, words, record


def position(record, count):
    sample, interval = record[count]
    return sample - 2 + interval / 1024


def symbol_time(source, record, count):
    """Symbol time of an output, or for the first output of a seven-output cycle of the position
    skipped one sample before it, whose symbol start that output strobes (specification, section
    "Index-cycle grid")."""
    at = position(record, count)
    if count > 0 and at - position(record, count - 1) > 1.5:
        at -= 1
    return source.timing + at * source.rate


def run_center(job):
    _, seed, lanes, noise = job
    lane, offset, h_phase, phase = center_draw(seed, lanes)
    source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, lanes), phase=phase,
                       timing=TIMING_ALIGNED + offset / 4, noise=noise, h_phase=h_phase)
    result, words, record = simulate(source, CENTER_CYCLES * 8 + 1100, lanes)
    cycles = result.cycle_ends
    moved = [k for k in range(CENTER_FROM, len(cycles)) if cycles[k].winner != lane]
    # East samples of index cycles that end at or after CENTER_FROM
    first_count = cycles[CENTER_FROM].count - 9
    truth = None
    wrong = away = 0
    first_wrong = None
    for count, word in enumerate(words):
        if word >> 25 & 1:
            t = symbol_time(source, record, count)
            near = abs(t - round(t)) <= CENTER_TOLERANCE * source.rate
            truth = int(source.index(round(t)) == 5) if near else None
        if count < first_count or not word >> 26 & 1:
            continue
        if truth is None:
            away += 1
        elif word >> 24 & 1 != truth:
            wrong += 1
            if first_wrong is None:
                first_wrong = count
    locked = any(word >> 26 & 1 for word in words)
    return {"kind": "center", "seed": seed, "lanes": lanes, "noise": noise, "lane": lane, "offset": offset,
            "h_phase": h_phase, "moved": len(moved), "wrong": wrong, "away": away, "locked": locked,
            "first_moved": moved[0] if moved else None, "first_wrong": first_wrong,
            "faults": len(moved) + wrong + away}


def run_drift(job):
    _, seed, lanes, drift = job
    source = CpmSource(seed, level=1760, carrier=lane_carrier((lanes - 1) // 2, lanes), phase=0.3 * seed,
                       timing=TIMING_ALIGNED, drift=drift)
    result, words, record = simulate(source, DRIFT_SAMPLES, lanes)
    symbols = []
    off = wrong = locked = 0
    for count, word in enumerate(words):
        if not word >> 25 & 1:
            continue
        t = symbol_time(source, record, count)
        symbols.append(round(t))
        if word >> 26 & 1:
            locked += 1
            if abs(t - round(t)) > DRIFT_TOLERANCE * source.rate:
                off += 1
            elif word >> 24 & 1 != int(source.index(round(t)) == 5):
                wrong += 1
    steps = [b - a for a, b in zip(symbols, symbols[1:])]
    missed = sum(step - 1 for step in steps if step > 1)
    doubled = sum(1 for step in steps if step < 1)
    return {"kind": "drift", "seed": seed, "lanes": lanes, "drift": drift, "strobes": len(symbols),
            "locked": locked, "off": off, "wrong": wrong, "missed": missed, "doubled": doubled,
            "faults": off + wrong + missed + doubled}


def run_one(job):
    return run_center(job) if job[0] == "center" else run_drift(job)


def describe(row):
    if row["kind"] == "center":
        return (f"center seed {row['seed']} lanes {row['lanes']} noise {row['noise']} lane {row['lane']} "
                f"offset {row['offset']} h_phase {row['h_phase']}: cycle ends off the lane {row['moved']} "
                f"(first {row['first_moved']}), locked samples at the wrong index position {row['wrong']} "
                f"(first {row['first_wrong']}), locked samples of cycles away from a symbol start {row['away']}"
                f"{'' if row['locked'] else ', never locked'}")
    return (f"drift seed {row['seed']} lanes {row['lanes']} drift {row['drift'] * 1e6:+.0f} ppm: strobes "
            f"{row['strobes']}, locked {row['locked']}, locked more than {DRIFT_TOLERANCE} sample off {row['off']}, "
            f"at the wrong index position {row['wrong']}, symbols without a strobe {row['missed']}, "
            f"with two {row['doubled']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--center-runs", type=int, default=2000, help="center runs per lane count and noise")
    parser.add_argument("--drift-runs", type=int, default=16, help="drift runs per lane count and direction")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--table", help="write one line per run to this file")
    arguments = parser.parse_args()

    seeds = range(arguments.first_seed, arguments.first_seed + arguments.center_runs)
    jobs = [("drift", seed, lanes, drift) for lanes in CENTER_LANES for drift in DRIFTS
            for seed in range(arguments.first_seed, arguments.first_seed + arguments.drift_runs)]
    jobs += [("center", seed, lanes, noise) for lanes in CENTER_LANES for noise in (0, NOISY_RMS) for seed in seeds]
    start = time.time()
    try:
        with Pool(arguments.workers) as pool:
            rows = pool.map(run_one, jobs, chunksize=1)
    except Exception as error:
        print(f"FAIL timing runs: the runs did not complete ({error!r})")
        return 2

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for row in rows:
                handle.write(describe(row) + "\n")

    failed = 0
    for lanes in CENTER_LANES:
        for drift in DRIFTS:
            group = [row for row in rows if row["kind"] == "drift" and row["lanes"] == lanes and row["drift"] == drift]
            bad = [row for row in group if row["faults"]]
            failed += len(bad)
            if group:
                print(f"drift  {lanes} lanes {drift * 1e6:+.0f} ppm: {len(group) - len(bad)} of {len(group)} runs pass")
                for row in bad:
                    print("    " + describe(row))
    for lanes in CENTER_LANES:
        for noise in (0, NOISY_RMS):
            group = [row for row in rows if row["kind"] == "center" and row["lanes"] == lanes and row["noise"] == noise]
            bad = [row for row in group if row["faults"]]
            failed += len(bad)
            if group:
                print(f"center {lanes} lanes {noise:2d} LSB rms: {len(group) - len(bad)} of {len(group)} runs pass "
                      f"(winner away {sum(1 for row in bad if row['moved'])}, locked at a wrong index position "
                      f"{sum(1 for row in bad if row['wrong'])}, never locked {sum(1 for row in group if not row['locked'])})")
                for row in bad:
                    print("    " + describe(row))
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} timing runs: {len(rows) - failed} of {len(rows)} runs pass ({time.time() - start:.0f} s)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
