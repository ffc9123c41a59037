#!/usr/bin/env python3
"""Blind acquisition of cpm_sync from every timing offset of one index cycle, in the reference model."""

import argparse
import math
import os
import random
import statistics
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_model import rhu
from cpm_source import CpmSource, sample_word
import acquisition_rules

LEVEL = 1760
NOISE = 30
BUDGET = 2048
HOLD = 256
OFFSET_STEPS = 64
CARRIERS = (-1.5, -0.75, 0.0, 0.75, 1.5)
TIMING_TOLERANCE = 0.125
WORKERS = 4

# One lane step at the 16th power is 32 / 65536 cycle per sample, so 2 / 65536 at the input
LANE_STEP = 2.0 / 65536

# With the interval at reset (M = 512) and sample 3 the first output's newest tap, output 0 lies
# at symbol time TIMING_ALIGNED + 0.375, the start of symbol 2 (h = 4/16).
TIMING_ALIGNED = 1.625


def record_outputs(farrow):
    """Keep each output's interval and grid position as the interpolator makes it."""
    record = {}
    push = farrow.push

    def recording_push(*arguments):
        output = push(*arguments)
        if output is not None:
            record[output.count] = (rhu(farrow.mu, 6), output.sample, output.g, output.excluded)
        return output

    farrow.push = recording_push
    return record


def nearest_lane(carrier, lanes):
    offsets = [32 * k - 16 * (lanes - 1) for k in range(lanes)]
    return min(range(lanes), key=lambda k: abs(offsets[k] - 32 * carrier))


def judge_cycle(cycle, record, timing, expect_shift, lane):
    """Timing and index position of every strobe in the cycle, and the winner."""
    worst = 0.0
    timing_right = True
    for count in range(cycle.count - cycle.length + 1, cycle.count + 1):
        interval, sample, g, excluded = record[count]
        if excluded or g not in (0, 4):
            continue
        symbol_time = timing + (sample - 2 + interval / 1024) / 4 - expect_shift / 4
        symbol = round(symbol_time)
        error = 4 * (symbol_time - symbol)
        worst = max(worst, abs(error))
        index_position = int(g >= 4) ^ cycle.decision
        if abs(error) > TIMING_TOLERANCE or index_position != symbol % 2:
            timing_right = False
    return timing_right, cycle.winner == lane, worst


def locked_from(flags):
    """First index cycle (counted from 1) from which every later flag is set, or None."""
    first = None
    for k in range(len(flags) - 1, -1, -1):
        if not flags[k]:
            break
        first = k + 1
    return first


def run_one(job):
    rule, offset, carrier, seed, noise, cycles, expect_shift = job
    timing = TIMING_ALIGNED + offset / 4
    phase = random.Random(seed).uniform(0.0, 2.0 * math.pi)
    source = CpmSource(seed, level=LEVEL, carrier=carrier * LANE_STEP, phase=phase, timing=timing, noise=noise)
    count = cycles * 8 + 8
    beats = [(2 if n == 0 else 0, 0, 0, sample_word(i, q)) for n, (i, q) in enumerate(source.samples(count))]

    model = acquisition_rules.RULES[rule]()
    record = record_outputs(model.farrow)
    result = model.run([(0, 4)], beats, [], count + 40)

    lane = nearest_lane(carrier, model.lanes)
    verdicts = [judge_cycle(cycle, record, timing, expect_shift, lane)
                for cycle in result.cycle_ends[:cycles]]
    if len(verdicts) < cycles:
        raise RuntimeError(f"only {len(verdicts)} index cycles ended, {cycles} needed")

    # Strobe error when a planned acquisition closes the loop
    track = getattr(getattr(model, "acquisition", None), "track", 0)
    closing = None
    if track:
        closing = judge_cycle(result.cycle_ends[track], record, timing, expect_shift, lane)[2]

    # Error of a rule's own estimate of the offset at the reset interval, modulo one index cycle
    estimate = getattr(getattr(model, "acquisition", None), "estimate", None)
    if estimate is not None:
        estimate = (estimate - offset + 4) % 8 - 4

    # Cycle ends with the lock flag, at a right and at a wrong alignment
    flags = [cycle.lock for cycle in result.cycle_ends[:cycles]]
    right_locks = sum(flag and timing and winner for flag, (timing, winner, _) in zip(flags, verdicts))
    wrong_locks = sum(flag and not (timing and winner) for flag, (timing, winner, _) in zip(flags, verdicts))

    last = result.cycle_ends[cycles - 1]
    return {
        "right_locks": right_locks,
        "wrong_locks": wrong_locks,
        "offset": offset,
        "carrier": carrier,
        "seed": seed,
        "locked_from": locked_from([timing and winner for timing, winner, _ in verdicts]),
        "timing_from": locked_from([timing for timing, _, _ in verdicts]),
        "carrier_from": locked_from([winner for _, winner, _ in verdicts]),
        "final_error": verdicts[-1][2],
        "final_decision": last.decision,
        "final_winner": last.winner,
        "lock_flag": last.lock,
        "closing_error": closing,
        "estimate_error": estimate,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", default="spec", choices=sorted(acquisition_rules.RULES))
    parser.add_argument("--noise", type=float, default=NOISE, help="LSB rms per rail")
    parser.add_argument("--budget", type=int, default=BUDGET, help="index cycles allowed")
    parser.add_argument("--hold", type=int, default=HOLD, help="index cycles that must stay right after the budget")
    parser.add_argument("--offsets", help="comma-separated offsets in samples instead of the whole index cycle")
    parser.add_argument("--carriers", help="comma-separated carriers in lane steps")
    parser.add_argument("--expect-shift", type=float, default=0.0,
                        help="move the expected symbol start by this many samples (fault check)")
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--table", help="write one row per run to this file")
    arguments = parser.parse_args()

    offsets = [k / 8 for k in range(OFFSET_STEPS)]
    if arguments.offsets:
        offsets = [float(value) for value in arguments.offsets.split(",")]
    carriers = CARRIERS
    if arguments.carriers:
        carriers = [float(value) for value in arguments.carriers.split(",")]
    cycles = arguments.budget + arguments.hold
    snr = 10 * math.log10(LEVEL ** 2 / (2 * arguments.noise ** 2))

    print(f"acquisition rule {arguments.rule}: {len(offsets)} timing offsets x {len(carriers)} carriers, "
          f"level {LEVEL} LSB, noise {arguments.noise:g} LSB rms per rail "
          f"(SNR {snr:.1f} dB per sample, Es/N0 {snr + 10 * math.log10(4):.1f} dB)")
    print(f"budget {arguments.budget} index cycles, then {arguments.hold} more that must stay right")
    print(f"lock: at every index-cycle end from lock to the end, strobes within {TIMING_TOLERANCE} sample "
          f"of a symbol start, index position right, winner the lane nearest the carrier")
    if arguments.expect_shift:
        print(f"expected symbol starts moved by {arguments.expect_shift:g} samples")

    jobs = []
    for c, carrier in enumerate(carriers):
        for k, offset in enumerate(offsets):
            jobs.append((arguments.rule, offset, carrier, 1 + 1000 * c + k, arguments.noise, cycles,
                         arguments.expect_shift))
    start = time.time()
    try:
        with Pool(arguments.workers) as pool:
            results = pool.map(run_one, jobs)
    except Exception as error:
        print(f"FAIL acquisition: the runs did not complete ({error})")
        return 2

    def locked(row, key="locked_from"):
        return row[key] is not None and row[key] <= arguments.budget

    # Share by carrier
    print(f"{'carrier (lane steps)':>20s} {'locked':>8s} {'timing and index':>17s} {'winner':>8s} {'lock flag':>10s}")
    for carrier in carriers:
        rows = [row for row in results if row["carrier"] == carrier]
        total = len(rows)
        print(f"{carrier:20.2f} {sum(map(locked, rows)):4d}/{total:<3d} "
              f"{sum(locked(row, 'timing_from') for row in rows):13d}/{total:<3d} "
              f"{sum(locked(row, 'carrier_from') for row in rows):4d}/{total:<3d} "
              f"{sum(row['lock_flag'] for row in rows):6d}/{total}")

    wrong = [row for row in results if row["wrong_locks"]]
    print(f"cycle ends with the lock flag: {sum(row['right_locks'] for row in results)} at a right alignment, "
          f"{sum(row['wrong_locks'] for row in results)} at a wrong one (in {len(wrong)} runs)")

    # Offsets that lock at every carrier
    everywhere = [offset for offset in offsets
                  if all(locked(row) for row in results if row["offset"] == offset)]
    print("offsets locked at every carrier (samples):", " ".join(f"{offset:g}" for offset in everywhere) or "none")
    times = sorted(row["locked_from"] for row in results if locked(row))
    if times:
        print(f"time to lock: median {statistics.median(times):g}, worst {times[-1]} index cycles")
    closing = [row["closing_error"] for row in results if row["closing_error"] is not None]
    if closing:
        print(f"strobes within {TIMING_TOLERANCE} / 0.5 sample of a symbol start when the loop closes: "
              f"{sum(error <= TIMING_TOLERANCE for error in closing)} / {sum(error < 0.5 for error in closing)} "
              f"of {len(closing)}")

    estimates = [row["estimate_error"] for row in results if row["estimate_error"] is not None]
    if estimates:
        rms = math.sqrt(sum(error ** 2 for error in estimates) / len(estimates))
        print(f"offset estimate at the reset interval: rms error {rms:.2f} samples, within half a sample "
              f"modulo one symbol in {sum(abs((error + 2) % 4 - 2) < 0.5 for error in estimates)} of {len(estimates)}")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("offset carrier seed locked_from timing_from carrier_from final_error decision winner lock_flag "
                         "closing_error\n")
            for row in results:
                handle.write(f"{row['offset']:g} {row['carrier']:g} {row['seed']} {row['locked_from'] or '-'} "
                             f"{row['timing_from'] or '-'} {row['carrier_from'] or '-'} "
                             f"{row['final_error']:.4f} {row['final_decision']} {row['final_winner']} "
                             f"{row['lock_flag']} "
                             f"{'-' if row['closing_error'] is None else format(row['closing_error'], '.4f')}\n")

    share = sum(map(locked, results)) / len(results)
    verdict = "PASS" if share == 1.0 else "FAIL"
    print(f"{verdict} acquisition: {sum(map(locked, results))} of {len(results)} runs locked "
          f"({100 * share:.1f}%) within {arguments.budget} index cycles, rule {arguments.rule} "
          f"({time.time() - start:.0f} s)")
    return 0 if share == 1.0 else 1


if __name__ == "__main__":
    sys.exit(main())
