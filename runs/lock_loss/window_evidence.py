#!/usr/bin/env python3
"""Window evidence of the signal at a lane's center and after the signal ends, and lock rules replayed on it.

Runs the reference model (model/) over the center runs of make lock-runs (seeds 1 to 40, offsets 0
and 4, noise-free and 30 LSB rms) and 80 signal-loss runs (seeds 1 to 40, constant-magnitude and
Gaussian noise), all at three lanes. Lock feeds no loop, so a different lock rule gives the same
winners, decisions, scores and spreads, and each rule below is replayed on the recorded cycle ends.
The replay of the specified rule must give the model's lock at every cycle end.

usage: runs/lock_loss/window_evidence.py [--workers N]
"""

import argparse
import collections
import os
import sys
from multiprocessing import Pool

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cpm_model import COHERENCE_NUMERATOR, COHERENCE_SHIFT, COHERENCE_SMOOTHING, LOCK_COUNT_DEFAULT, LOCK_COUNT_UNIT, \
    WINDOW_CYCLES
from lock_runs import LOSS_SIGNAL_CYCLES, NOISY_RMS, noise_alone
from make_cases import CENTER_FROM, CENTER_LANE, Case, Stimulus, center_samples, center_source, noise_source

LOSS_NOISE_CYCLES = 1200
THRESHOLD = 0x80 << 10

# Lag-one correlation of the west samples over the last PRESENCE_SAMPLES before a cycle end
PRESENCE_SAMPLES = 256
PRESENCE_LIMIT = 0.5


def twelve(value):
    return value - 4096 if value & 0x800 else value


def presence(stimulus, cycles):
    """Lag-one correlation of the west samples over the PRESENCE_SAMPLES up to each cycle end's last sample."""
    words = [word for _, user, _, word in stimulus.beats if not user]
    z = numpy.array([complex(twelve(word >> 12 & 0xFFF), twelve(word & 0xFFF)) for word in words])
    products = numpy.concatenate(([0], numpy.cumsum(z[1:] * numpy.conj(z[:-1]))))
    powers = numpy.concatenate(([0], numpy.cumsum(numpy.abs(z[1:]) ** 2)))
    figures = []
    for cycle in cycles:
        end = min(cycle.sample, len(z) - 1)
        start = max(end - PRESENCE_SAMPLES, 0)
        power = powers[end] - powers[start]
        figures.append(abs(products[end] - products[start]) / power if power > 0 else 0.0)
    return figures


def run(job):
    kind, seed, option = job
    stimulus = Stimulus()
    if kind == "loss":
        stimulus.samples(center_source(seed, 0).samples(8 * LOSS_SIGNAL_CYCLES))
        stimulus.samples(noise_source(option, seed).samples(8 * LOSS_NOISE_CYCLES))
    else:
        source = center_source(seed, option, noise=NOISY_RMS if kind == "noisy" else 0)
        stimulus.segment("center", source=source, lane=CENTER_LANE, first_cycle=CENTER_FROM)
        center_samples(stimulus, source, requests=False)
    result = Case(f"{kind}-{seed}", "", stimulus.last_edge() + 60, stimulus).simulate()
    cycles = result.cycle_ends
    rows = [(c.winner, c.decision, c.score, c.windows[c.winner][4], c.lock, figure)
            for c, figure in zip(cycles, presence(stimulus, cycles))]
    alone = [noise_alone(cycles, k, 8 * LOSS_SIGNAL_CYCLES) for k in range(len(cycles))] if kind == "loss" else None
    return job, rows, alone


def replay(rows, share=COHERENCE_NUMERATOR, smoothing=COHERENCE_SMOOTHING, refresh=None, present=False):
    """Lock at each cycle end. share and smoothing set the average that a held lock must keep above
    zero to be shown (None: the specified rule); refresh = (share of 128, M) shows a held lock only
    within M cycle ends after a window whose score reached that share of its spread; present shows
    it only while the lag-one correlation of the last west samples exceeds PRESENCE_LIMIT."""
    average = fast = count = 0
    held = False
    held_winner = held_decision = previous_winner = previous_decision = 0
    last_strong = -10 ** 9
    locks = []
    for k, (winner, decision, score, spread, _, correlation) in enumerate(rows):
        margin = (score << COHERENCE_SHIFT) - COHERENCE_NUMERATOR * spread
        fast_margin = (score << COHERENCE_SHIFT) - share * spread
        if k < WINDOW_CYCLES - 1:
            average = fast = 0
        elif k == WINDOW_CYCLES - 1:
            average, fast = -COHERENCE_NUMERATOR * spread, -share * spread
        else:
            average += (margin - average) >> COHERENCE_SMOOTHING
            fast += (fast_margin - fast) >> smoothing
        good = score >= THRESHOLD and average > 0
        stable = winner == previous_winner and decision == previous_decision
        if not held:
            count = min(count + 1, 255) if good and stable else 0
            if count >= LOCK_COUNT_UNIT * LOCK_COUNT_DEFAULT:
                held, held_winner, held_decision = True, winner, decision
        elif winner == held_winner and decision == held_decision:
            if good:
                count = min(count + 1, 255)
        elif count > 1:
            count -= 1
        else:
            count, held = 0, False
        shown = held and winner == held_winner and decision == held_decision
        if refresh is not None:
            if (score << COHERENCE_SHIFT) >= refresh[0] * spread:
                last_strong = k
            shown = shown and k - last_strong <= refresh[1]
        elif (share, smoothing) != (COHERENCE_NUMERATOR, COHERENCE_SMOOTHING):
            shown = shown and fast > 0
        if present:
            shown = shown and correlation > PRESENCE_LIMIT
        locks.append(int(shown))
        previous_winner, previous_decision = winner, decision
    return locks


def judge(runs, **rule):
    center_runs = center_ends = loss_runs = loss_ends = 0
    for (kind, _, _), rows, alone, right in runs:
        locks = replay(rows, **rule)
        if kind == "loss":
            shown = sum(lock for lock, noise in zip(locks, alone) if noise)
            loss_runs += shown > 0
            loss_ends += shown
        else:
            first = next((k for k, lock in enumerate(locks) if lock), len(locks))
            unlocked = sum(1 for k in range(first, len(rows))
                           if not locks[k] and rows[k][0] == CENTER_LANE and rows[k][1] == right)
            center_runs += unlocked > 0 or first == len(locks)
            center_ends += unlocked
    return center_runs, center_ends, loss_runs, loss_ends


def quantiles(values, points=(0.0, 0.01, 0.05, 0.5, 0.95, 0.99, 1.0)):
    values = sorted(values)
    return " ".join(f"{values[min(len(values) - 1, int(p * len(values)))]:.3f}" for p in points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(kind, seed, offset) for kind in ("center", "noisy") for seed in range(1, 41) for offset in (0, 4)]
    jobs += [("loss", seed, noise) for noise in ("phase", "gaussian") for seed in range(1, 41)]
    with Pool(arguments.workers) as pool:
        done = pool.map(run, jobs, chunksize=1)

    # The right decision of a center run is the one its center-lane cycle ends give most from CENTER_FROM on
    runs = []
    for job, rows, alone in done:
        right = None
        if job[0] != "loss":
            votes = collections.Counter(row[1] for row in rows[CENTER_FROM:] if row[0] == CENTER_LANE)
            right = votes.most_common(1)[0][0]
        runs.append((job, rows, alone, right))
        if replay(rows) != [row[4] for row in rows]:
            print(f"FAIL replay: the specified rule replayed on {job} differs from the model")
            return 1

    signal = [row[2] / row[3] for (kind, _, _), rows, _, _ in runs if kind != "loss"
              for row in rows[CENTER_FROM:] if row[0] == CENTER_LANE]
    noise = [row[2] / row[3] for (kind, _, _), rows, alone, _ in runs if kind == "loss"
             for row, flag in zip(rows, alone) if flag]
    print("Window score over spread (quantiles 0, 1, 5, 50, 95, 99 and 100%)")
    print(f"  signal windows, center lane winner, {len(signal)} cycle ends: {quantiles(signal)}")
    print(f"  windows of noise alone, {len(noise)} cycle ends: {quantiles(noise)}")
    print(f"  the specified share is {COHERENCE_NUMERATOR}/128 = {COHERENCE_NUMERATOR / 128:.3f}")
    print()
    centers = sum(1 for run_ in runs if run_[0][0] != "loss")
    losses = len(runs) - centers
    print(f"Rule: center runs ({centers}) that never lock or have a right cycle end unlocked after the first lock, and those cycle ends;")
    print(f"      loss runs ({losses}) with lock from a window of noise alone, and those cycle ends")
    print("  specified held lock: %d %d %d %d" % judge(runs))
    for smoothing in (6, 7, 8):
        for share in (19, 16, 14):
            if (share, smoothing) == (COHERENCE_NUMERATOR, COHERENCE_SMOOTHING):
                continue
            print(f"  shown only while an average (>> {smoothing}) of score - {share}/128 spread is positive: "
                  "%d %d %d %d" % judge(runs, share=share, smoothing=smoothing))
    for share in (17, 19, 24):
        for span in (64, 128, 192, 256):
            print(f"  shown only within {span} cycle ends after a window at {share}/128 or more: "
                  "%d %d %d %d" % judge(runs, refresh=(share, span)))
    print(f"  shown only while the lag-one correlation of the last {PRESENCE_SAMPLES} west samples exceeds "
          f"{PRESENCE_LIMIT} (no such unit in the block): " + "%d %d %d %d" % judge(runs, present=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())
