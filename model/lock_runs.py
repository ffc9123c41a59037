#!/usr/bin/env python3
"""Strobes under drift, lock on noise alone, lock at a lane center and after the signal ends, over many seeds in the reference model."""

import argparse
import os
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_model import LANES, WINDOW_CYCLES
from cpm_source import CpmSource
from make_cases import CENTER_CYCLES, CENTER_FROM, NOISE_SAMPLES, TIMING_ALIGNED, Case, \
    Stimulus, center_samples, center_source, lane_carrier, noise_source, unlocked_right_strobes

DRIFTS = (40e-6, -40e-6)
DRIFT_SAMPLES = 41000
DRIFT_TOLERANCE = 0.125
NOISE_KINDS = ("phase", "gaussian")
OFFSETS = (0, 4)
CENTER_LANES = (3, 5)
NOISY_RMS = 30

# Signal loss: the center signal, then noise alone at the input level, at three and five lanes
LOSS_SIGNAL_CYCLES = 1400
LOSS_NOISE_CYCLES = 3000
LOSS_LANES = (3, 5)


def strobe_gaps(words):
    strobes = [k for k, word in enumerate(words) if word >> 25 & 1]
    return [b - a for a, b in zip(strobes, strobes[1:])]


def noise_alone(cycles, k, switch):
    """The window of cycle end k holds noise alone: cycle end k-256 ended four samples or more after the switch."""
    return k >= WINDOW_CYCLES and cycles[k - WINDOW_CYCLES].sample - 4 >= switch


def run_one(job):
    kind, seed, option, samples = job
    stimulus = Stimulus()
    if kind == "drift":
        stimulus.segment("drift")
        source = CpmSource(seed, level=1760, carrier=lane_carrier(seed % 3), phase=0.3 * seed,
                           timing=TIMING_ALIGNED, drift=option)
        stimulus.samples(source.samples(samples))
    elif kind == "noise":
        stimulus.segment("noise")
        noise_samples = samples or NOISE_SAMPLES
        source = noise_source(option, seed)
        stimulus.samples(source.samples(noise_samples))
    elif kind == "loss":
        noise, lanes = option
        lane = (lanes - 1) // 2
        stimulus.samples(center_source(seed, 0, lane=lane, lanes=lanes).samples(8 * LOSS_SIGNAL_CYCLES))
        stimulus.samples(noise_source(noise, seed).samples(samples))
    else:
        offset, lanes = option
        lane = (lanes - 1) // 2
        source = center_source(seed, offset, lane=lane, noise=NOISY_RMS if kind == "noisy" else 0, lanes=lanes)
        stimulus.segment("center", source=source, lane=lane, first_cycle=CENTER_FROM)
        center_samples(stimulus, source, requests=False)

    lanes = option[1] if kind in ("loss", "center", "noisy") else LANES
    case = Case(f"{kind}-{seed}", "", stimulus.last_edge() + 60, stimulus, lanes=lanes)
    result = case.simulate()
    words = [data for _, user, _, data in result.transfers if not user]
    row = {"kind": kind, "seed": seed, "option": option, "east": len(words), "faults": 0, "text": ""}

    if kind == "drift":
        gaps = strobe_gaps(words)
        bad = [gap for gap in gaps if not 3 <= gap <= 5]
        lengths = [cycle.length for cycle in result.cycle_ends]

        # A locked strobe must lie within DRIFT_TOLERANCE sample of a symbol start and give its index position
        record = {count: (sample, interval) for count, sample, interval in case.record}
        off = wrong = 0
        for count, word in enumerate(words):
            if word >> 26 & 1 and word >> 25 & 1:
                sample, interval = record[count]
                position = sample - 2 + interval / 1024
                symbol_time = source.timing + position * source.rate
                if abs(symbol_time - round(symbol_time)) > DRIFT_TOLERANCE * source.rate:
                    off += 1
                elif word >> 24 & 1 != int(source.index_at(position) == 5):
                    wrong += 1
        row["faults"] = len(bad) + off + wrong
        row["text"] = (f"{len(gaps) + 1} strobes, gaps outside 3 to 5: {sorted(set(bad))}, "
                       f"cycles of 7 / 9: {lengths.count(7)} / {lengths.count(9)}, locked strobes over "
                       f"{DRIFT_TOLERANCE} sample from a symbol start {off}, at the wrong index position {wrong}")
    elif kind == "noise":
        east_locked = sum(word >> 26 & 1 for word in words)
        cycles_locked = sum(cycle.lock for cycle in result.cycle_ends)
        row["faults"] = east_locked + cycles_locked
        row["text"] = f"east samples with lock {east_locked}, cycle ends with lock {cycles_locked}"
    elif kind == "loss":
        switch = 8 * LOSS_SIGNAL_CYCLES
        cycles = result.cycle_ends
        before = [cycle for cycle in cycles if cycle.sample < switch]
        after = [cycle for cycle in cycles if cycle.sample >= switch]
        alone = [k for k in range(len(cycles)) if noise_alone(cycles, k, switch)]
        locked = [k for k, cycle in enumerate(after) if cycle.lock]
        shown = [k for k in alone if cycles[k].lock]
        row["locked_after"] = len(locked)
        row["last_locked"] = locked[-1] + 1 if locked else 0
        row["faults"] = int(not before[-1].lock) + len(shown) + int(len(alone) < LOSS_NOISE_CYCLES - 2 * WINDOW_CYCLES)
        row["text"] = (f"lock at the switch {before[-1].lock}, of {len(alone)} cycle ends whose window holds noise "
                       f"alone {len(shown)} with lock, the last lock {row['last_locked']} cycle ends after the switch")
    else:
        truth = {count: position for _, count, position in case.truth()}
        judged = result.cycle_ends[CENTER_FROM:]
        moved = sum(cycle.winner != lane for cycle in judged)
        wrong = missing = 0
        for count, word in enumerate(words):
            if word >> 26 & 1 and word >> 25 & 1:
                if count not in truth:
                    missing += 1
                elif word >> 24 & 1 != truth[count]:
                    wrong += 1
        unlocked = len(unlocked_right_strobes(words, truth))
        never = not any(word >> 26 & 1 for word in words)
        row["faults"] = moved + wrong + missing + unlocked + never
        row["text"] = (f"cycle ends off lane {lane} {moved} of {len(judged)}, locked strobes at the "
                       f"wrong index position {wrong}, away from a symbol start {missing}, "
                       f"right strobes without lock after the first lock {unlocked}"
                       f"{', never locked' if never else ''}")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--center-seeds", type=int, default=40)
    parser.add_argument("--noise-seeds", type=int, default=20)
    parser.add_argument("--noise-samples", type=int, default=24900)
    parser.add_argument("--drift-seeds", type=int, default=2)
    parser.add_argument("--loss-seeds", type=int, default=20)
    parser.add_argument("--loss-noise-cycles", type=int, default=LOSS_NOISE_CYCLES)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--table", help="write one line per run to this file")
    arguments = parser.parse_args()

    jobs = [("drift", seed, drift, DRIFT_SAMPLES) for seed in range(1, arguments.drift_seeds + 1) for drift in DRIFTS]
    jobs += [("noise", seed, kind, arguments.noise_samples)
             for kind in NOISE_KINDS for seed in range(1, arguments.noise_seeds + 1)]
    jobs += [(kind, seed, (offset, lanes), 0) for lanes in CENTER_LANES for kind in ("center", "noisy")
             for seed in range(1, arguments.center_seeds + 1) for offset in OFFSETS]
    jobs += [("loss", seed, (kind, lanes), 8 * arguments.loss_noise_cycles) for lanes in LOSS_LANES
             for kind in NOISE_KINDS for seed in range(1, arguments.loss_seeds + 1)]

    # Longest runs first, so that no worker is left with a loss run at the end
    length = {"center": 8 * CENTER_CYCLES, "noisy": 8 * CENTER_CYCLES, "loss": 8 * LOSS_SIGNAL_CYCLES}
    order = sorted(range(len(jobs)), key=lambda k: -(length.get(jobs[k][0], 0) + jobs[k][3]))
    start = time.time()
    try:
        with Pool(arguments.workers) as pool:
            done = pool.map(run_one, [jobs[k] for k in order], chunksize=1)
        rows = [row for _, row in sorted(zip(order, done))]
    except Exception as error:
        print(f"FAIL lock runs: the runs did not complete ({error!r})")
        return 2

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for row in rows:
                handle.write(f"{row['kind']} seed {row['seed']} {row['option']}: east {row['east']}, "
                             f"{row['text']}\n")

    failed = 0
    groups = [("drift", None, f"strobe gaps of 3 to 5 samples, locked strobes within {DRIFT_TOLERANCE} "
                               "sample of a symbol start at the right index position"),
              ("noise", None, "no lock on noise")]
    for lanes in CENTER_LANES:
        center_label = (f"{lanes} lanes, winner stays on lane {(lanes - 1) // 2}, lock set, only on the true index "
                        "position and kept there")
        groups += [("center", lanes, f"{center_label}, noise-free"), ("noisy", lanes, f"{center_label}, {NOISY_RMS} LSB rms")]
    groups.append(("loss", None, "lock at the switch to noise, none from a window of noise alone, three and five lanes"))
    for kind, lanes, label in groups:
        group = [row for row in rows if row["kind"] == kind and (lanes is None or row["option"][1] == lanes)]
        bad = [row for row in group if row["faults"]]
        failed += len(bad)
        print(f"{kind:7s} {len(group) - len(bad):3d} of {len(group):3d} runs pass ({label})")
        for row in bad:
            print(f"        seed {row['seed']} {row['option']}: {row['text']}")

    loss = [row for row in rows if row["kind"] == "loss"]
    if loss:
        print(f"after the signal ends, lock at up to {max(row['locked_after'] for row in loss)} cycle ends "
              f"in {len(loss)} runs, the last of them up to {max(row['last_locked'] for row in loss)} cycle ends "
              f"after the switch; lock from a window of noise alone in {sum(1 for row in loss if row['faults'])} runs")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} lock runs: {len(rows) - failed} of {len(rows)} runs pass ({time.time() - start:.0f} s)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
