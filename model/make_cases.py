#!/usr/bin/env python3
"""Bench cases for cpm_sync, written from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_model import CpmSync, LANES, ADDRESS_STATUS, ADDRESS_SHIFT, ADDRESS_KP_TIMING, \
    ADDRESS_KI_TIMING, ADDRESS_KP_CARRIER, ADDRESS_KI_CARRIER, ADDRESS_REF_TIMING, \
    ADDRESS_REF_CARRIER, ADDRESS_LOCK_THRESHOLD, ADDRESS_LOCK_COUNT, ADDRESS_LANE_OFFSET, \
    COHERENCE_NUMERATOR, COHERENCE_SHIFT, COHERENCE_SMOOTHING, DELAY, LOCK_COUNT_DEFAULT, \
    LOCK_COUNT_UNIT, REF_TIMING_DEFAULT, STEP_LIMIT, WINDOW_CYCLES, cordic_phase, rhu, sat, signed
from cpm_source import CpmSource, NoiseSource, quantize, sample_word
from acquisition import TIMING_ALIGNED

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
STATUS_BEATS = LANES + 4

# One lane step at the 16th power is 32 / 65536 cycle per sample, so 2 / 65536 at the input
LANE_STEP = 2.0 / 65536

# Truth is written only for outputs this close to a symbol start, in samples: center segments, then
# timed drift segments
TRUTH_TOLERANCE = 0.5
DRIFT_TRUTH_TOLERANCE = 0.125


class Segment:
    """Run between two resets with the checks that its stimulus allows."""

    def __init__(self, kind, first_sample, source=None, lane=-1, first_cycle=0):
        self.kind = kind
        self.first_sample = first_sample
        self.source = source
        self.lane = lane
        self.first_cycle = first_cycle


class Stimulus:
    def __init__(self, first_gap=2):
        self.beats = []
        self.resets = [(0, 4)]
        self.ready = []
        self.next_gap = first_gap
        self.sample_count = 0
        self.segments = []

    def gap(self, cycles):
        self.next_gap += cycles

    def take_gap(self):
        gap = self.next_gap
        self.next_gap = 0
        return gap

    def samples(self, values, gaps=None):
        for k, (i, q) in enumerate(values):
            if gaps is not None:
                self.next_gap += gaps[k]
            self.beats.append((self.take_gap(), 0, 0, sample_word(i, q)))
        self.sample_count += len(values)

    def config(self, address, data, last=1):
        self.beats.append((self.take_gap(), 1, int(last), ((address & 0xFF) << 16) | (data & 0xFFFF)))

    def packet(self, writes):
        for k, (address, data) in enumerate(writes):
            self.config(address, data, k == len(writes) - 1)

    def status_request(self, beats=STATUS_BEATS):
        for k in range(beats):
            self.config(ADDRESS_STATUS, 0, k == beats - 1)

    def reset(self, edge, length=1):
        self.resets.append((edge, length))

    def accept_edges(self):
        """Acceptance edge of every beat, for a west port that stalls only in reset."""
        edges = []
        edge = 0
        for gap, _, _, _ in self.beats:
            edge += gap + 1
            for start, length in self.resets:
                if start <= edge <= start + length + 2:
                    edge = start + length + 3
            edges.append(edge)
        return edges

    def last_edge(self):
        return self.accept_edges()[-1] if self.beats else 0

    def segment(self, kind, **options):
        """Start a segment, after a reset in an idle west port unless it is the first."""
        if self.segments:
            edge = self.last_edge() + 20
            self.reset(edge, 4)
            self.next_gap = edge + 10 - self.last_edge() - 1
        self.segments.append(Segment(kind, self.sample_count, **options))


class Case:
    def __init__(self, name, title, cycles, stimulus, workload=0, lanes=LANES):
        self.name = name
        self.title = title
        self.cycles = cycles
        self.stimulus = stimulus
        self.workload = workload
        self.lanes = lanes

    def simulate(self):
        model = CpmSync(self.lanes)
        stimulus = self.stimulus
        self.record = []
        if stimulus.segments:
            push = model.farrow.push

            def recording_push(*arguments):
                output = push(*arguments)
                if output is not None:
                    self.record.append((output.count, output.sample, rhu(model.farrow.mu, 6)))
                return output

            model.farrow.push = recording_push

        # Lock state of every cycle end, which the outputs show only where the cycle end agrees
        finish = model.reduce.finish

        def recording_finish(cycle, config, loop):
            finish(cycle, config, loop)
            reduce = model.reduce
            cycle.held = (reduce.held, reduce.held_winner, reduce.held_decision)
            cycle.counter = reduce.lock_counter

        model.reduce.finish = recording_finish
        result = model.run(sorted(stimulus.resets), stimulus.beats, stimulus.ready, self.cycles)
        if stimulus.segments:
            assert result.accept_edges == stimulus.accept_edges(), "the west port stalled in a segmented case"
        return result

    def truth(self):
        """Index position of every output near a symbol start in a center segment or a timed drift
        segment, from the source."""
        segments = self.stimulus.segments
        lines = []
        previous = {}
        for count, sample, interval in self.record:
            number = max(k for k, segment in enumerate(segments) if segment.first_sample <= sample)
            segment = segments[number]
            position = sample - segment.first_sample - 2 + interval / 1024
            if segment.kind == "center":
                symbol_time = segment.source.timing + position * segment.source.rate
                if abs(symbol_time - round(symbol_time)) > TRUTH_TOLERANCE * segment.source.rate:
                    continue
                lines.append((number, count, int(segment.source.index_at(position) == 5)))
            elif segment.kind == "drift" and segment.source is not None:
                # The first output of a seven-output cycle strobes the symbol start skipped one
                # sample before it (specification, section "Index-cycle grid").
                at = position
                last = previous.get(number)
                if last and last[0] == count - 1 and position - last[1] > 1.5:
                    at -= 1
                previous[number] = (count, position)
                symbol_time = segment.source.timing + at * segment.source.rate
                if abs(symbol_time - round(symbol_time)) > DRIFT_TRUTH_TOLERANCE * segment.source.rate:
                    continue
                lines.append((number, count, int(segment.source.index(round(symbol_time)) == 5)))
        return lines

    def write(self, folder):
        result = self.simulate()
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        stimulus = self.stimulus

        with open(os.path.join(path, "README"), "w") as handle:
            handle.write(f"Generated by {COMMAND} (case {self.name}). Do not edit.\n")
            handle.write(self.title + "\n")

        with open(os.path.join(path, "reset.txt"), "w") as handle:
            for edge, length in sorted(stimulus.resets):
                handle.write(f"{edge} {length}\n")
            handle.write("-1 0\n")

        with open(os.path.join(path, "beats.txt"), "w") as handle:
            for gap, user, last, data in stimulus.beats:
                handle.write(f"{gap} {user} {last} {data:06x}\n")
            handle.write("-1 0 0 000000\n")

        with open(os.path.join(path, "ready.txt"), "w") as handle:
            for value, count in stimulus.ready:
                handle.write(f"{value} {count}\n")
            handle.write("-1 0\n")

        with open(os.path.join(path, "det.txt"), "w") as handle:
            for edge, user, last, data in result.transfers:
                handle.write(f"{edge} {user} {last} {data:08x}\n")
            handle.write("-1 0 0 00000000\n")

        with open(os.path.join(path, "nco.txt"), "w") as handle:
            for edge, data, sample in result.nco:
                if edge <= self.cycles:
                    handle.write(f"{edge} {data:08x} {sample}\n")
            handle.write("-1 00000000 0\n")

        with open(os.path.join(path, "run.txt"), "w") as handle:
            handle.write(f"CYCLES {self.cycles}\n")
            handle.write(f"WORKLOAD {self.workload}\n")
            handle.write(f"LANES {self.lanes}\n")
            if stimulus.segments:
                handle.write(f"SEGMENTS {len(stimulus.segments)}\n")

        if stimulus.segments:
            assert len(stimulus.segments) == len(stimulus.resets)
            with open(os.path.join(path, "segments.txt"), "w") as handle:
                for segment in stimulus.segments:
                    handle.write(f"{segment.kind} {segment.lane} {segment.first_cycle}\n")
                handle.write("end -1 0\n")
            with open(os.path.join(path, "truth.txt"), "w") as handle:
                for number, count, position in self.truth():
                    handle.write(f"{number} {count} {position}\n")
                handle.write("-1 0 0\n")
        return result


def ready_toggling(rng, cycles, holds):
    """det_tready runs of 1 to 3 cycles, with long low stretches at the given (edge, length) pairs."""
    runs = []
    edge = 0
    value = 1
    holds = sorted(holds)
    while edge < cycles:
        if holds and edge >= holds[0][0]:
            _, length = holds.pop(0)
            runs.append((0, length))
            edge += length
            value = 1
            continue
        count = rng.randint(1, 3)
        runs.append((value, count))
        edge += count
        value ^= 1
    return runs


# Cases

def case_workload():
    source = CpmSource(303, level=1760, carrier=1.1 * LANE_STEP, phase=0.4, timing=0.6, noise=2)
    stimulus = Stimulus()
    values = source.samples(4600)
    for start in range(0, 4600, 1150):
        stimulus.samples(values[start:start + 1150])
        stimulus.status_request()
    return Case("workload", "Sustained traffic, one beat per cycle, det_tready high, status requests.",
                4800, stimulus, workload=1)


def case_gaps():
    rng = random.Random(202)
    source = CpmSource(202, level=1760, carrier=0.1 * LANE_STEP, phase=2.0, timing=-0.2, noise=6)
    values = source.samples(3600)
    gaps = [rng.choice((0, 0, 0, 0, 1, 1, 2, 3, 7)) for _ in values]
    stimulus = Stimulus()
    stimulus.samples(values[:2400], gaps[:2400])
    stimulus.status_request()
    stimulus.samples(values[2400:], gaps[2400:])
    return Case("gaps", "Random gaps on the west port.", 6400, stimulus)


def case_backpressure():
    rng = random.Random(303)
    source = CpmSource(303, level=1760, carrier=0.7 * LANE_STEP, phase=1.0, timing=0.77, noise=6)
    stimulus = Stimulus()
    values = source.samples(4800)
    stimulus.samples(values[:2000])
    stimulus.status_request()
    stimulus.samples(values[2000:3300])
    stimulus.status_request()
    stimulus.samples(values[3300:])
    stimulus.ready = ready_toggling(rng, 6500, [(1500, 40), (2200, 300), (3600, 120), (4700, 600)])
    return Case("backpressure", "det_tready toggling every 1 to 3 cycles with long low stretches.",
                6500, stimulus)


def case_reset_traffic():
    source = CpmSource(404, level=1760, carrier=0.2 * LANE_STEP, phase=0.9, timing=0.05, noise=6)
    stimulus = Stimulus()
    values = source.samples(8400)
    stimulus.samples(values[:3600])

    # Carrier integrator driven into both rails, then cleared by the four-cycle reset
    stimulus.packet([(ADDRESS_KI_CARRIER, 0x7FFF)])
    stimulus.samples(values[3600:3840])
    stimulus.packet([(ADDRESS_KI_CARRIER, 0x8001)])
    stimulus.samples(values[3840:5600])
    stimulus.status_request()
    stimulus.samples(values[5600:])
    stimulus.reset(700)
    stimulus.reset(2300)
    stimulus.reset(2323)
    stimulus.reset(4100, 4)
    case = Case("reset_traffic",
                "Minimum resets in mid-traffic, one during a status reply, carrier integrator at both rails.",
                9000, stimulus)

    # Reset while the reply is on the east port, found from a first run without it
    result = case.simulate()
    status_edges = [edge for edge, user, _, _ in result.transfers if user]
    stimulus.reset(status_edges[0])
    return case


def case_reset_idle():
    source = CpmSource(505, level=1760, carrier=1.0 * LANE_STEP, phase=-1.0, timing=0.4, noise=6)
    stimulus = Stimulus(first_gap=60)
    stimulus.reset(30)
    stimulus.status_request()
    stimulus.samples(source.samples(1500))
    return Case("reset_idle", "Reset with the west port idle, then a status request and the defaults.",
                1650, stimulus)


def case_status():
    rng = random.Random(606)
    source = CpmSource(606, level=1760, carrier=0.4 * LANE_STEP, phase=0.3, timing=-0.6, noise=6)
    stimulus = Stimulus()
    values = iter(source.samples(4400))

    def run(count):
        stimulus.samples([next(values) for _ in range(count)])

    run(1300)
    stimulus.status_request()
    stimulus.status_request()
    run(300)
    stimulus.status_request(STATUS_BEATS - 1)
    run(40)
    stimulus.status_request(STATUS_BEATS + 1)
    run(40)
    stimulus.status_request(20)
    run(160)

    # Request with samples between its beats
    for k in range(STATUS_BEATS):
        stimulus.config(ADDRESS_STATUS, 0, k == STATUS_BEATS - 1)
        run(rng.randint(0, 3))
    run(10)
    stimulus.status_request()
    run(400)
    stimulus.status_request()
    run(30)
    stimulus.packet([(ADDRESS_STATUS, 0)] * 3 + [(ADDRESS_LOCK_COUNT, 4)] + [(ADDRESS_STATUS, 0)] * 4)
    run(300)
    stimulus.status_request()
    run(600)
    stimulus.status_request()
    run(1100)
    case = Case("status",
                "Status requests back to back, of the wrong length, while a reply is pending, and one reply held back.",
                4700, stimulus)

    # Hold back the first reply until the next cycle end has passed E30, found from a first run.
    # The winner's phases move between the two cycle ends, so a snapshot taken late would show.
    result = case.simulate()
    edge, _, _, word = next(transfer for transfer in result.transfers if transfer[1])
    snapshot = result.cycle_ends[(word & 0xFFFF) - 1]
    following = result.cycle_ends[word & 0xFFFF]
    assert (snapshot.phase_a, snapshot.phase_b, snapshot.mu) != (following.phase_a, following.phase_b, following.mu), \
        "the first reply's phases and interval no longer move at the next cycle end"
    start = edge - 12
    stimulus.ready = [(1, start), (0, following.edge0 + 34 - start)]
    return case


def case_slips():
    stimulus = Stimulus()

    # Zeros leave both line phases fixed, so the timing error is a constant -REF_TIMING. A large
    # gain walks mu at the step limit, and flipping its sign every 24 cycles slips both ways.
    stimulus.packet([(ADDRESS_KP_TIMING, 0xC000)])
    stimulus.samples([(0, 0)] * 384)
    for k in range(14):
        stimulus.packet([(ADDRESS_KP_TIMING, 0x4000 if k % 2 == 0 else 0xC000)])
        stimulus.samples([(0, 0)] * 192)
    stimulus.packet([(ADDRESS_KP_TIMING, 0xFF00)])

    source = CpmSource(707, level=1760, carrier=0.6 * LANE_STEP, phase=0.0, timing=0.2,
                       drift=-1.2e-3, noise=40)
    values = source.samples(5200)
    stimulus.samples(values[:3000])

    # Fast loop against the drift, downward slips
    stimulus.packet([(ADDRESS_KP_TIMING, 0xC000)])
    stimulus.samples(values[3000:])

    # Loop driven by noise, so the interval wanders across both wrap points
    noisy = CpmSource(708, level=1760, carrier=0.6 * LANE_STEP, phase=0.0, timing=0.2, noise=300)
    stimulus.packet([(ADDRESS_KP_TIMING, 0x8000), (ADDRESS_KI_TIMING, 0xFFC0)])
    stimulus.samples(noisy.samples(2400, 5200))
    return Case("slips", "Slips on a fixed timing error without signal, then timing drift and a noise-driven loop.",
                10900, stimulus)


# Full-scale tones
# A tone of 1/256 cycle per sample puts its 16th power on line A alone, and the window sums reach
# about 2^21.7, where the signal stays near 2^18. Only from 2^21 on do the CORDIC rows get operand
# bits above bit 20 that differ from the sign. The tone sits 0.3 lane steps above lane 2's center,
# so the window turns through more than a quarter turn while its rails stay that large.
TONE_FREQUENCY = 1.0 / 256
TONE_CARRIER = 1.3 * LANE_STEP
TONE_SAMPLES = 3600
TONE_WIDE_CYCLES = 250
TONE_TURN = 90.0
WIDE_RAIL = 1 << 21


def tone_samples(frequency, count):
    return [(quantize(2047 * math.cos(2.0 * math.pi * frequency * n)),
             quantize(2047 * math.sin(2.0 * math.pi * frequency * n))) for n in range(count)]


def wide_angles(cycles, line):
    """Angles in degrees of the winner's window sums on one line with a rail of WIDE_RAIL or more."""
    angles = []
    for cycle in cycles:
        real, imag = cycle.windows[cycle.winner][2 * line:2 * line + 2]
        if max(abs(real), abs(imag)) >= WIDE_RAIL:
            angles.append(math.degrees(math.atan2(imag, real)) % 360.0)
    return angles


def angle_span(angles):
    """Smallest arc that holds every angle."""
    if not angles:
        return 0.0
    ordered = sorted(angles)
    gaps = [b - a for a, b in zip(ordered, ordered[1:])] + [ordered[0] + 360.0 - ordered[-1]]
    return 360.0 - max(gaps)


def case_levels():
    low = CpmSource(808, level=1650, carrier=0.8 * LANE_STEP, phase=0.7, timing=0.0, noise=4)
    high = CpmSource(809, level=1870, carrier=0.8 * LANE_STEP, phase=0.7, timing=0.0, noise=4)
    other = CpmSource(810, level=1000, carrier=0.8 * LANE_STEP, phase=0.7, timing=0.0, noise=4)
    over = CpmSource(811, level=1880, carrier=0.8 * LANE_STEP, phase=0.7, timing=0.0, noise=4)
    stimulus = Stimulus()
    stimulus.samples(low.samples(1500))
    stimulus.samples(high.samples(1500, 1500))
    stimulus.samples([(2047, 2047)] * 60 + [(-2048, -2048)] * 20 + [(2047, -2048)] * 20)

    # 1000 LSB needs 8 s1 + 4 s2 + 2 s3 + s4 of 150: shifts 10, 10, 9, 12
    stimulus.packet([(ADDRESS_SHIFT, 0xC9AA)])
    stimulus.samples(other.samples(1600, 3100))

    # Just above the window the fourth squaring saturates
    stimulus.packet([(ADDRESS_SHIFT, 0xBABB)])
    stimulus.samples(over.samples(800, 4700))

    # Full-scale tones on line A, then line B
    starts = []
    for frequency in (TONE_FREQUENCY, -TONE_FREQUENCY):
        starts.append(stimulus.sample_count)
        stimulus.samples(tone_samples(frequency + TONE_CARRIER, TONE_SAMPLES))
    case = Case("levels", "Edges of the default level window, full-scale rails, SHIFT writes and full-scale tones.",
                stimulus.last_edge() + 200, stimulus)

    cycles = case.simulate().cycle_ends
    for line, start in enumerate(starts):
        part = [cycle for cycle in cycles if start <= cycle.sample < start + TONE_SAMPLES]
        angles = wide_angles(part, line)
        assert len(angles) >= TONE_WIDE_CYCLES and angle_span(angles) >= TONE_TURN, \
            f"line {'AB'[line]}'s tone gives {len(angles)} cycle ends with a window rail of 2^21 or more " \
            f"over {angle_span(angles):.0f} degrees"
    return case


def case_config():
    source = CpmSource(909, level=1760, carrier=1.1 * LANE_STEP, phase=2.5, timing=0.9, noise=6)
    stimulus = Stimulus()
    values = iter(source.samples(5900))

    def run(count):
        stimulus.samples([next(values) for _ in range(count)])

    # Written offsets have bit 3 set. They hand the win between lanes 2 and 0, and at last to lane 1,
    # which needs most of a window to beat the holder by half its score.
    run(900)
    stimulus.packet([(ADDRESS_LANE_OFFSET + 0, 0x0028), (ADDRESS_LANE_OFFSET + 2, 0x0058)])
    run(7)
    stimulus.packet([(ADDRESS_REF_TIMING, 0x3E80)])
    run(3)
    stimulus.packet([(ADDRESS_REF_CARRIER, 0x1234), (ADDRESS_LOCK_THRESHOLD, 0x0040),
                     (ADDRESS_LOCK_COUNT, 3)])
    run(500)

    # Gains, with samples between the beats of one packet
    stimulus.config(ADDRESS_KP_TIMING, 0xFF00, 0)
    run(2)
    stimulus.config(ADDRESS_KI_TIMING, 0xFFFF, 0)
    run(1)
    stimulus.config(ADDRESS_KP_CARRIER, 0x0800, 0)
    stimulus.config(ADDRESS_KI_CARRIER, 0xFFF0, 1)
    run(700)

    # Unknown addresses and a lane beyond LANES are ignored
    stimulus.packet([(0x0A, 0xFFFF), (ADDRESS_LANE_OFFSET + LANES, 0x1234), (0x7F, 0x0001), (0xFF, 0x5555)])
    run(300)
    stimulus.status_request()
    run(400)
    stimulus.packet([(ADDRESS_LANE_OFFSET + 1, 0x0028), (ADDRESS_LANE_OFFSET + 0, 0xFFC0)])
    run(5)
    stimulus.packet([(ADDRESS_SHIFT, 0xBABA)])
    run(300)
    stimulus.packet([(ADDRESS_SHIFT, 0xBABB), (ADDRESS_REF_TIMING, 0), (ADDRESS_LOCK_COUNT, 15)])
    run(2400)
    stimulus.status_request()
    run(300)
    case = Case("config", "Configuration writes in mid-window: lane offsets, gains, references.",
                6100, stimulus)
    winners = [cycle.winner for cycle in case.simulate().cycle_ends]
    order = [winner for k, winner in enumerate(winners) if k == 0 or winner != winners[k - 1]]
    assert order[-1] == 1 and {0, 2} <= set(order), f"lanes 0, 2 and then 1 no longer win ({order})"
    return case


def case_lane_edges():
    low = CpmSource(1010, level=1760, carrier=-1.5 * LANE_STEP, phase=0.2, timing=0.1, noise=6)
    high = CpmSource(1011, level=1760, carrier=1.5 * LANE_STEP, phase=1.2, timing=0.1, noise=6)
    stimulus = Stimulus()
    stimulus.samples(low.samples(3200))
    stimulus.status_request()
    stimulus.samples(high.samples(3200))
    stimulus.status_request()
    stimulus.samples(high.samples(400, 3200))
    return Case("lane_edges", "Carrier offsets at the low and high edges of the lane range.", 7000, stimulus)


# Gain products

GAIN_REGISTERS = ("kp_timing", "ki_timing", "kp_carrier", "ki_carrier")
GAIN_ADDRESSES = (ADDRESS_KP_TIMING, ADDRESS_KI_TIMING, ADDRESS_KP_CARRIER, ADDRESS_KI_CARRIER)


def booth_windows(gain):
    """Radix-4 Booth windows {g[2j+1], g[2j], g[2j-1]} of a 16-bit gain, digit 0 first."""
    extended = (gain & 0xFFFF) << 1
    return [(extended >> (2 * j)) & 7 for j in range(8)]


def window_pattern(k):
    """Gain whose digits 1 to 7 all have window k, or k with its outer bits swapped."""
    value = 0
    for bit in range(16):
        if bit % 2 == 0:
            level = (k >> 1) & 1
        elif (bit // 2) % 2 == 0:
            level = k & 1
        else:
            level = k >> 2
        value |= level << bit
    return value


def short_pattern(k):
    """Window pattern cut to its low eleven bits and sign-extended."""
    value = window_pattern(k) & 0x07FF
    return value | 0xF800 if value & 0x0400 else value


# The short patterns keep the timing step below its cap at errors near full scale
GAIN_SETTINGS = [window_pattern(k) for k in range(8)] + [short_pattern(k) for k in range(1, 7)] \
    + [0x8000, 0x7FFF]


def gain_misses(stimulus, cycles):
    """Booth windows, digit positions and error signs that no visible gain product met."""
    model = CpmSync()
    result = model.run(sorted(stimulus.resets), stimulus.beats, stimulus.ready, cycles)
    config = model.config
    zero_phase = cordic_phase(0, 0)
    replies = [data for _, user, _, data in result.transfers if user]
    assert len(replies) == STATUS_BEATS, "the status reply at the end did not leave"
    snapshot_cycles = replies[0] & 0xFFFF
    seen = set()
    carrier_integrator = 0
    timing_integrator = 0

    # The timing step shows the integral product of a held cycle end at the next cycle end
    timing_shown = []
    for index, cycle in enumerate(result.cycle_ends):
        assert cycle.phase_a == cycle.phase_b == zero_phase, "a line phase left the zero vector's angle"
        e0 = cycle.edge0
        gains = {name: config.read(name, e0 + 29) for name in GAIN_REGISTERS}
        offset = config.read(("lane_offset", cycle.winner), e0 + 21)

        # Carrier filter, seen in nco_tdata unless a sum saturates
        carrier_error = cycle.carrier_error
        integral = carrier_integrator + carrier_error * gains["ki_carrier"]
        carrier_integrator = sat(integral, 32)
        total = carrier_error * gains["kp_carrier"] + carrier_integrator + offset * 4096
        assert sat(total, 32) == cycle.nco, "replayed carrier filter differs from the model"
        carrier_visible = integral == carrier_integrator and total == sat(total, 32) \
            and e0 + 31 <= cycles

        # Timing filter, seen in the interval unless the step is capped. The step takes the
        # integrator before this cycle end's update, shifted down by 4, and the integrator runs
        # only while lock is held.
        timing_error = cycle.timing_error
        step = rhu(timing_error * gains["kp_timing"] + (timing_integrator >> 4), 16)
        assert max(-STEP_LIMIT, min(STEP_LIMIT, step)) == cycle.step, \
            "replayed timing filter differs from the model"
        integral = timing_integrator + timing_error * gains["ki_timing"]
        timing_integrator = sat(integral, 32) if cycle.held else 0
        timing_visible = abs(step) <= STEP_LIMIT and index < snapshot_cycles
        timing_shown.append((timing_error, gains["ki_timing"],
                             cycle.held and integral == timing_integrator))
        # The integral product of the last cycle end is seen in this step
        if index and timing_visible and timing_shown[index - 1][2]:
            seen_error, seen_gain, _ = timing_shown[index - 1]
            if seen_error:
                for digit, window in enumerate(booth_windows(seen_gain)):
                    seen.add(("ki_timing", digit, window, seen_error > 0))

        for name, error, visible in (("kp_timing", timing_error, timing_visible),
                                     ("kp_carrier", carrier_error, carrier_visible),
                                     ("ki_carrier", carrier_error, carrier_visible)):
            if visible and error:
                for digit, window in enumerate(booth_windows(gains[name])):
                    seen.add((name, digit, window, error > 0))

    # Digit 0 has a zero below it, so only even windows reach it
    wanted = {(name, digit, window, positive)
              for name in GAIN_REGISTERS for digit in range(8) for window in range(8)
              for positive in (False, True) if digit or window % 2 == 0}
    return sorted(wanted - seen)


def case_gains():
    rng = random.Random(1212)
    zero_phase = cordic_phase(0, 0)
    stimulus = Stimulus()

    def samples(count):
        stimulus.samples([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)])

    # A shift of 15 in every squaring leaves zero after the third for any input. Both line
    # phases then stay at the CORDIC angle of a zero vector, so the references alone set the
    # errors, while the interpolated samples still carry the interval east.
    # A LOCK_COUNT of 0 holds lock from the first cycle end on, since the winner stays lane 0 and
    # every error below keeps d at 0, so the timing integrator runs.
    stimulus.packet([(ADDRESS_SHIFT, 0xFFFF), (ADDRESS_LOCK_COUNT, 0)])

    # Gain settings, four index cycles each
    # Every eight samples follow the same six writes, so each cycle end reads one packet. The
    # references go first because they are read one stage before the gains. Errors come in
    # pairs of opposite sign, which bring both integrators back to about zero.
    for _ in range(5):
        orders = [rng.sample(GAIN_SETTINGS, len(GAIN_SETTINGS)) for _ in GAIN_REGISTERS]
        for settings in zip(*orders):
            kp_timing, ki_timing = (signed(gain, 16) for gain in settings[:2])
            timing_bound = min(16383, (60 << 20) // max(abs(kp_timing + ki_timing), abs(kp_timing), 1))
            carrier_size = rng.randint(1, 32767)
            timing_size = rng.randint((timing_bound + 1) // 2, timing_bound)
            carrier_errors = (32767, -32768, carrier_size, -carrier_size)
            timing_errors = (16383, -16384, timing_size, -timing_size)
            for carrier_error, timing_error in zip(carrier_errors, timing_errors):
                writes = [(ADDRESS_REF_TIMING, -timing_error & 0xFFFF),
                          (ADDRESS_REF_CARRIER, (2 * zero_phase - carrier_error) & 0xFFFF)]
                stimulus.packet(writes + list(zip(GAIN_ADDRESSES, settings)))
                samples(8)

    # Interval after every step
    # A request between the packets would shift the cycle ends against them, so that one error
    # of a pair is read twice and the timing integrator runs into its rail.
    stimulus.status_request()
    samples(16)
    case = Case("gains", "Every Booth window of all four gains against large errors of both signs.",
                20000, stimulus)

    # Length up to the last NCO beat and the reply, found from a first run
    result = case.simulate()
    case.cycles = max(result.cycle_ends[-1].edge0 + 32, result.transfers[-1][0] + 2)
    misses = gain_misses(stimulus, case.cycles)
    assert not misses, f"gain products not seen: {misses[:8]} ({len(misses)} in all)"
    return case

# Drift, noise and lane centers

# Runs that failed on release 1.0: 40 ppm fast lost a strobe once in 41,000 samples, the fast
# loop slipped both ways, the noise seeds locked, and the center seeds moved the winner or locked
# on the wrong index position.
DRIFT_SEED = 5
NOISE_RUNS = (("phase", 1), ("gaussian", 3))

# Noise with a close race at the last partial window (cycle end 254), where the holder still adds
# half of each line, and a gap in the west stream in that index cycle. The whole-line flags must
# come from the state before cycle end 253's E28, which a gap in the next cycle puts well before
# its E21 (west sample index of the gap, idle cycles).
RACE_RUN = ("gaussian", 7)
RACE_GAP = (2037, 3)
NOISE_SAMPLES = 8000
CENTER_RUNS = ((8, 0), (13, 4), (22, 0))
CENTER_CYCLES = 2048
CENTER_FROM = 400
CENTER_LANE = 1
REQUEST_CYCLES = 4

# Center runs in which the rule of release 2.2 locked on the wrong index position (40 and 12) or
# moved the winner off the center lane (23) after the timing loop walked to the stable point a
# quarter sample away (seed, offset, noise in LSB rms)
WALK_RUNS = ((40, 4, 0), (23, 0, 0), (12, 0, 30))

# Center runs in which a lock that restarted at any bad cycle end fell for 128 cycle ends or more
# while winner, index position and strobes stayed right (seed, offset, noise in LSB rms)
KEPT_RUNS = ((25, 0, 0), (32, 4, 0), (22, 4, 30), (31, 0, 30))
KEPT_CYCLES = 1024

# Bit 15 of REF_TIMING inverts every decision and leaves the timing error as it was
FALL_RUN = (25, 0)
FALL_FROM = 1000
FALL_AFTER = 200
REF_TIMING_INVERTED = REF_TIMING_DEFAULT ^ 0x8000

HOLD_RUN = (17, 0)
WEAK_RUN = (12, 0)
WEAK_LEVEL = 1500
WEAK_THRESHOLD = 0x0008
WEAK_CYCLES = 700
WEAK_ERROR = 2000
WEAK_MOVE = 8


def lane_carrier(lane, lanes=LANES):
    """Input carrier that a lane's default offset removes exactly."""
    return (lane - (lanes - 1) / 2) * LANE_STEP


def noise_source(kind, seed):
    level = 1760 if kind == "gaussian" else random.Random(seed).uniform(1650, 1870)
    return NoiseSource(seed, kind, level)


def center_source(seed, offset, lane=CENTER_LANE, level=1760, noise=0, lanes=LANES):
    phase = random.Random(seed).uniform(0.0, 2.0 * math.pi)
    return CpmSource(seed, level=level, carrier=lane_carrier(lane, lanes), phase=phase,
                     timing=TIMING_ALIGNED + offset / 4, noise=noise)


def center_samples(stimulus, source, requests=True, cycles=CENTER_CYCLES, beats=STATUS_BEATS):
    """Index cycles and the delay line's length, with status requests from CENTER_FROM on."""
    values = source.samples(cycles * 8 + DELAY + 8)
    first = 8 * (CENTER_FROM - REQUEST_CYCLES) if requests else len(values)
    stimulus.samples(values[:first])
    for start in range(first, len(values), 8 * REQUEST_CYCLES):
        stimulus.status_request(beats)
        stimulus.samples(values[start:start + 8 * REQUEST_CYCLES])


def noise_samples(stimulus, source, count=NOISE_SAMPLES):
    values = source.samples(count)
    for start in range(0, count, count // 4):
        if start:
            stimulus.status_request()
        stimulus.samples(values[start:start + count // 4])


def lock_step(source):
    """First cycle end after which the lock counter's top four bits change, with the source alone."""
    stimulus = Stimulus()
    stimulus.segment("center", source=source)
    stimulus.samples(source.samples(CENTER_CYCLES * 8))
    cycles = Case("lock_step", "", stimulus.last_edge() + 60, stimulus).simulate().cycle_ends
    return next(k for k in range(len(cycles) - 1) if cycles[k].lock_counter != cycles[k + 1].lock_counter), cycles


def fall_point(source):
    """Cycle end at which the held lock runs out, with decisions inverted from FALL_FROM on and the source alone."""
    values = source.samples(8 * (FALL_FROM + 300))
    stimulus = Stimulus()
    stimulus.segment("fall")
    stimulus.samples(values[:8 * FALL_FROM])
    stimulus.packet([(ADDRESS_REF_TIMING, REF_TIMING_INVERTED)])
    stimulus.samples(values[8 * FALL_FROM:])
    cycles = Case("fall_point", "", stimulus.last_edge() + 60, stimulus).simulate().cycle_ends
    return next(k for k in range(FALL_FROM, len(cycles)) if cycles[k - 1].held[0] and not cycles[k].held[0]), cycles


def unlocked_right_strobes(words, truth):
    """East samples after the first locked one that strobe the true index position without lock."""
    first = next((k for k, word in enumerate(words) if word >> 26 & 1), len(words))
    return [k for k in range(first + 1, len(words))
            if words[k] >> 25 & 1 and not words[k] >> 26 & 1 and k in truth and words[k] >> 24 & 1 == truth[k]]


def segment_words(case, result, number):
    """East sample words of one segment and its truth, both by east sample since the reset."""
    resets = sorted(case.stimulus.resets)
    start = resets[number][0]
    end = resets[number + 1][0] if number + 1 < len(resets) else case.cycles + 1
    words = [data for edge, user, _, data in result.transfers if start < edge < end and not user]
    truth = {count: position for segment, count, position in case.truth() if segment == number}
    return words, truth


def first_coherent(cycles, error=0):
    """First cycle end after the reset with a positive coherence average, full windows' spreads moved by error."""
    coherence = 0
    for k, cycle in enumerate(cycles):
        spread = cycle.windows[cycle.winner][4] + (error if k >= WINDOW_CYCLES else 0)
        if k == WINDOW_CYCLES - 1:
            coherence = -COHERENCE_NUMERATOR * spread
        elif k >= WINDOW_CYCLES:
            margin = (cycle.score << COHERENCE_SHIFT) - COHERENCE_NUMERATOR * spread
            coherence += (margin - coherence) >> COHERENCE_SMOOTHING
        if coherence > 0:
            return k
    return None


def case_acquisition():
    stimulus = Stimulus()

    # Symbol clock 40 ppm fast at the defaults, then 0.1% slow against a fast timing loop
    stimulus.segment("drift")
    drift = CpmSource(DRIFT_SEED, level=1760, carrier=lane_carrier(2), phase=0.3,
                      timing=TIMING_ALIGNED, drift=40e-6)
    stimulus.samples(drift.samples(41000))
    stimulus.segment("drift")
    stimulus.packet([(ADDRESS_KP_TIMING, 0xF000)])
    drift = CpmSource(DRIFT_SEED, level=1760, carrier=lane_carrier(2), phase=0.3,
                      timing=TIMING_ALIGNED, drift=-1e-3)
    stimulus.samples(drift.samples(8400))

    for kind, seed in NOISE_RUNS:
        stimulus.segment("noise")
        noise_samples(stimulus, noise_source(kind, seed))

    stimulus.segment("noise")
    values = noise_source(*RACE_RUN).samples(NOISE_SAMPLES)
    stimulus.samples(values[:RACE_GAP[0]])
    stimulus.gap(RACE_GAP[1])
    stimulus.samples(values[RACE_GAP[0]:])

    for seed, offset in CENTER_RUNS:
        source = center_source(seed, offset)
        stimulus.segment("center", source=source, lane=CENTER_LANE, first_cycle=CENTER_FROM)
        center_samples(stimulus, source)

    for seed, offset, noise in WALK_RUNS:
        source = center_source(seed, offset, noise=noise)
        stimulus.segment("center", source=source, lane=CENTER_LANE, first_cycle=CENTER_FROM)
        center_samples(stimulus, source)

    # Each kept run begins with a status request, whose snapshot is the first cycle end after the reset
    kept_from = len(stimulus.segments)
    for seed, offset, noise in KEPT_RUNS:
        source = center_source(seed, offset, noise=noise)
        stimulus.segment("center", source=source, lane=CENTER_LANE, first_cycle=CENTER_FROM)
        stimulus.status_request()
        center_samples(stimulus, source, cycles=KEPT_CYCLES)

    # Held lock running out
    # Every cycle end disagrees while the decisions are inverted, so the count falls by one each
    # time. REF_TIMING is written back between the reads of the cycle end at which the lock falls
    # and the next one, which agrees again. A lock still held at a count of 0 would show there.
    fall, alone = fall_point(center_source(*FALL_RUN))
    values = center_source(*FALL_RUN).samples(8 * (fall + FALL_AFTER) + DELAY + 8)
    # The register is read 28 edges after a cycle's last sample, and the next cycle ends 7 to 9 later
    back = alone[fall].sample + 32
    stimulus.segment("fall")
    fall_edge = stimulus.resets[-1][0]
    fall_sample = stimulus.sample_count
    stimulus.samples(values[:8 * FALL_FROM])
    stimulus.packet([(ADDRESS_REF_TIMING, REF_TIMING_INVERTED)])
    stimulus.samples(values[8 * FALL_FROM:back])
    stimulus.packet([(ADDRESS_REF_TIMING, REF_TIMING_DEFAULT)])
    stimulus.samples(values[back:])

    # Reply held across a lock counter step
    # The request ends at E18 of cycle end k-1, so the snapshot is cycle end k, whose counter over 16
    # differs from the next one's. det_tready then keeps beat 0 from loading until cycle end k+1 has
    # passed E30. The hold is kept short, because the skid FIFO gains about one entry per edge and a
    # segmented case allows no west stall, which comes at 20 entries.
    source = center_source(*HOLD_RUN)
    step, alone = lock_step(source)
    values = source.samples(8 * (step + 4))
    request = alone[step - 1].sample + 12
    stimulus.segment("center", source=source, lane=CENTER_LANE, first_cycle=CENTER_FROM)
    first_edge = stimulus.resets[-1][0]
    stimulus.samples(values[:request])
    stimulus.status_request()
    stimulus.samples(values[request:])

    # Weak center run on lane 0
    # At 1,500 LSB the 16th power is about a thirteenth of its size at 1,760 LSB, so LOCK_THRESHOLD is
    # lowered to 8 against a score near 17,000. The coherence average then crosses zero slowly, and
    # an error of a few percent in lane 0's window spread moves the lock by many cycle ends.
    weak = center_source(*WEAK_RUN, lane=0, level=WEAK_LEVEL)
    stimulus.segment("center", source=weak, lane=0, first_cycle=CENTER_FROM)
    weak_edge = stimulus.resets[-1][0]
    stimulus.packet([(ADDRESS_LOCK_THRESHOLD, WEAK_THRESHOLD)])
    center_samples(stimulus, weak, cycles=WEAK_CYCLES)
    case = Case("acquisition", "Symbol clock drift, noise alone and carriers at a lane center, each after its own reset.",
                stimulus.last_edge() + 60, stimulus)

    cycles = [cycle for cycle in case.simulate().cycle_ends if cycle.edge0 > first_edge]
    snapshot, following = cycles[step], cycles[step + 1]
    hold_start = snapshot.edge0 + 30
    hold_end = following.edge0 + 31
    stimulus.ready = [(1, hold_start), (0, hold_end - hold_start)]

    result = case.simulate()
    transfers = [transfer for transfer in result.transfers if transfer[0] > first_edge]
    position = next(k for k, transfer in enumerate(transfers) if transfer[1])
    edge, _, _, word = transfers[position]
    assert (word & 0xFFFF) == step + 1 and (word >> 18) & 0xF == snapshot.lock_counter != following.lock_counter, \
        "the held reply no longer shows a cycle end whose counter over 16 differs from the next one's"
    assert transfers[position - 1][:2] == (edge - 1, 0) and edge - 1 > following.edge0 + 30, \
        "beat 0 of the held reply was loaded before det_tready rose after cycle end k+1's E30"

    # The weak run locks from its first positive coherence average on. A spread too low by less
    # than one partial sum's magnitude at 1,760 LSB locks it at least WEAK_MOVE cycle ends earlier.
    cycles = [cycle for cycle in result.cycle_ends if cycle.edge0 > weak_edge]
    crossing = first_coherent(cycles)
    positive = next((k for k, cycle in enumerate(cycles) if cycle.coherence > 0), None)
    locked = next((k for k, cycle in enumerate(cycles) if cycle.lock), None)
    assert crossing is not None and crossing == positive, \
        "the replayed coherence average of the weak run differs from the model"
    assert all(cycle.winner == 0 for cycle in cycles[CENTER_FROM:]), "lane 0 no longer wins the weak run"
    assert locked == crossing + LOCK_COUNT_UNIT * LOCK_COUNT_DEFAULT - 1 and locked <= WEAK_CYCLES - 8 \
        and all(cycle.lock for cycle in cycles[locked:]), \
        "the weak run no longer locks without a break from its first positive coherence average"
    moved = first_coherent(cycles, -WEAK_ERROR)
    assert moved is not None and crossing - moved >= WEAK_MOVE, \
        f"a spread {WEAK_ERROR} low moves the weak run's lock by {crossing - (moved or crossing)} cycle ends only"

    # The count runs out at the expected cycle end, the next one agrees without lock, and lock returns
    cycles = [cycle for cycle in result.cycle_ends if fall_edge < cycle.edge0 < first_edge]
    held, winner, decision = cycles[fall - 1].held
    before = [cycle for cycle in cycles if cycle.sample - fall_sample < 8 * FALL_FROM - 32]
    assert before[-1].lock and held and cycles[fall - 1].counter == 1 and not cycles[fall].held[0], \
        "the held lock no longer runs out at the cycle end found with the source alone"
    assert (cycles[fall + 1].winner, cycles[fall + 1].decision) == (winner, decision) and not cycles[fall + 1].lock, \
        "the cycle end after the held lock ran out does not agree with the held winner and decision"
    assert any(cycle.lock for cycle in cycles[fall + 1:]), "lock does not return after the held lock ran out"

    # Once set, lock stays on every strobe at the true index position in each center segment
    for number, segment in enumerate(stimulus.segments):
        if segment.kind != "center":
            continue
        words, truth = segment_words(case, result, number)
        unlocked = unlocked_right_strobes(words, truth)
        assert not unlocked, \
            f"segment {number} sends {len(unlocked)} strobes at the true index position without lock " \
            f"after the first lock, from east sample {unlocked[0]} on"
        if kept_from <= number < kept_from + len(KEPT_RUNS):
            assert any(word >> 26 & 1 for word in words), f"segment {number} does not lock"

    # A held lock kept over the reset would show in the first reply of a kept run that follows a held
    # lock, if its first cycle end agrees with the reset held winner and decision (lane 0, 0)
    resets = sorted(stimulus.resets)
    shown = 0
    for number in range(kept_from, kept_from + len(KEPT_RUNS)):
        previous = [cycle for cycle in result.cycle_ends if resets[number - 1][0] < cycle.edge0 < resets[number][0]]
        first = next(cycle for cycle in result.cycle_ends if cycle.edge0 > resets[number][0])
        reply = next(data for edge, user, _, data in result.transfers if user and edge > resets[number][0])
        assert reply & 0xFFFF == 1, f"the first reply of segment {number} is not of its first cycle end"
        shown += previous[-1].held[0] and (first.winner, first.decision) == (0, 0)
    assert shown, "no kept run's first reply would show a held lock kept over the reset"
    return case


# Signal loss
# The signal at the middle lane's center from the true alignment, then noise alone at the input
# level from index cycle LOSS_FROM on. These cases are written at run time by make lock-loss, for
# three and five lanes, and are not among the committed ones.
LOSS_FROM = 1400
LOSS_NOISE_CYCLES = 1300
LOSS_REQUEST_CYCLES = 32
LOSS_RUNS = ((1, "phase"), (2, "phase"), (3, "phase"), (4, "gaussian"))


def case_loss(lanes):
    stimulus = Stimulus()
    lane = (lanes - 1) // 2
    for seed, kind in LOSS_RUNS:
        source = center_source(seed, 0, lane=lane, lanes=lanes)
        stimulus.segment("loss", source=source, lane=lane, first_cycle=LOSS_FROM)
        values = source.samples(8 * LOSS_FROM)
        values += noise_source(kind, seed).samples(8 * LOSS_NOISE_CYCLES + DELAY + 8)
        step = 8 * LOSS_REQUEST_CYCLES
        for start in range(0, len(values), step):
            stimulus.samples(values[start:start + step])
            stimulus.status_request(lanes + 4)
    return Case(f"loss_{lanes}", f"The signal on lane {lane} of {lanes}, then noise alone, each run after its own reset.",
                stimulus.last_edge() + 60, stimulus, lanes=lanes)


# Timing loop
# Center runs that failed on the models of feba0a3 and c5e4e5a (seed, lanes, noise in LSB rms), and the drift runs
# of model/timing_runs.py, written at run time by make timing-rtl for three and five lanes. The
# stimulus is that of timing_runs.run_center and run_drift, so that model and RTL runs agree. A drift
# segment names its carrier's lane, which makes it a timed one for truth.txt and the bench.
# model/timing_runs.py imports this module, so the builders import it at run time.
TIMING_CENTER_RUNS = ((105, 3, 0), (427, 3, 0), (111, 3, 30), (408, 3, 30), (432, 3, 30),
                      (105, 5, 0), (239, 5, 0), (333, 5, 0), (479, 5, 0), (384, 5, 30), (432, 5, 30),
                      (450, 5, 30), (564, 3, 0), (1210, 3, 0), (1106, 3, 30), (1286, 3, 30), (1053, 5, 0),
                      (587, 5, 30), (705, 5, 30), (1309, 5, 30))
TIMING_DRIFT_SEEDS = range(1, 17)
TIMING_DRIFT_GROUP = 4


def case_timing_center(lanes):
    from timing_runs import center_draw

    stimulus = Stimulus()
    labels = []
    for seed, run_lanes, noise in TIMING_CENTER_RUNS:
        if run_lanes != lanes:
            continue
        lane, offset, h_phase, phase = center_draw(seed, lanes)
        source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, lanes), phase=phase,
                           timing=TIMING_ALIGNED + offset / 4, noise=noise, h_phase=h_phase)
        stimulus.segment("center", source=source, lane=lane, first_cycle=CENTER_FROM)
        # A request is honoured only at the design's own length of LANES + 4 beats.
        center_samples(stimulus, source, beats=lanes + 4)
        labels.append(f"center seed {seed} lanes {lanes} noise {noise} lane {lane} offset {offset} h_phase {h_phase}")
    case = Case(f"timing_{lanes}_center", f"Center runs from the true alignment on {lanes} lanes, each after its own reset.",
                stimulus.last_edge() + 60, stimulus, lanes=lanes)
    case.labels = labels
    return case


def case_timing_drift(lanes, drift, seeds):
    from timing_runs import DRIFT_SAMPLES, DRIFT_TOLERANCE

    assert DRIFT_TOLERANCE == DRIFT_TRUTH_TOLERANCE, "drift truth and model/timing_runs.py judge different tolerances"
    stimulus = Stimulus()
    lane = (lanes - 1) // 2
    labels = []
    for seed in seeds:
        source = CpmSource(seed, level=1760, carrier=lane_carrier(lane, lanes), phase=0.3 * seed,
                           timing=TIMING_ALIGNED, drift=drift)
        stimulus.segment("drift", source=source, lane=lane)
        stimulus.samples(source.samples(DRIFT_SAMPLES))
        labels.append(f"drift seed {seed} lanes {lanes} drift {drift * 1e6:+.0f} ppm")
    direction = "fast" if drift > 0 else "slow"
    case = Case(f"timing_{lanes}_{direction}_{seeds[0]}_{seeds[-1]}",
                f"Symbol clock {drift * 1e6:+.0f} ppm on lane {lane} of {lanes}, each run after its own reset.",
                stimulus.last_edge() + 60, stimulus, lanes=lanes)
    case.labels = labels
    return case


def timing_cases(lanes):
    from timing_runs import DRIFTS

    seeds = list(TIMING_DRIFT_SEEDS)
    yield case_timing_center(lanes)
    for drift in DRIFTS:
        for start in range(0, len(seeds), TIMING_DRIFT_GROUP):
            yield case_timing_drift(lanes, drift, seeds[start:start + TIMING_DRIFT_GROUP])


def write_timing(lanes, folder, only=None):
    """Timing cases for one lane count, each with labels.txt naming the run of every segment."""
    for case in timing_cases(lanes):
        if only and case.name not in only:
            continue
        start = time.time()
        result = case.write(folder)
        with open(os.path.join(folder, case.name, "labels.txt"), "w") as handle:
            for number, label in enumerate(case.labels):
                handle.write(f"{number} {label}\n")
        east = sum(1 for _, user, _, _ in result.transfers if not user)
        print(f"{case.name}: cycles {case.cycles} segments {len(case.stimulus.segments)} east {east} "
              f"status {len(result.transfers) - east} truth {len(case.truth())} ({time.time() - start:.1f} s)")


BUILDERS = (case_workload, case_gaps, case_backpressure, case_reset_traffic, case_reset_idle,
            case_status, case_slips, case_levels, case_config, case_lane_edges, case_gains,
            case_acquisition)


def write_all(folder, only=None, verbose=True):
    for builder in BUILDERS:
        case = builder()
        if only and case.name not in only:
            continue
        start = time.time()
        result = case.write(folder)
        if verbose:
            east = sum(1 for _, user, _, _ in result.transfers if not user)
            status = len(result.transfers) - east
            print(f"{case.name:14s} cycles {case.cycles:6d} beats {len(case.stimulus.beats):6d} "
                  f"east {east:5d} status {status:3d} nco {len(result.nco):4d} "
                  f"resets {len(case.stimulus.resets)} max fifo {result.max_fifo:2d} "
                  f"({time.time() - start:.1f} s)")


def check():
    with tempfile.TemporaryDirectory() as folder:
        write_all(folder, verbose=False)
        names = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
        failures = []
        if names != committed:
            failures.append(f"case folders differ: {committed} against {names}")
        for name in names:
            new = os.path.join(folder, name)
            old = os.path.join(CASES, name)
            files = sorted(os.listdir(new))
            if not os.path.isdir(old) or sorted(os.listdir(old)) != files:
                failures.append(f"{name}: file list differs")
                continue
            for file_name in files:
                if not filecmp.cmp(os.path.join(new, file_name), os.path.join(old, file_name), shallow=False):
                    failures.append(f"{name}/{file_name} differs")
        for line in failures:
            print("CHECK FAIL", line)
        print(f"{len(names) - len({f.split('/')[0] for f in failures})} passed, "
              f"{len({f.split('/')[0] for f in failures})} failed")
        return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--output", default=CASES)
    parser.add_argument("--loss", type=int, metavar="LANES", help="write the signal-loss case for LANES lanes only")
    parser.add_argument("--timing", type=int, metavar="LANES",
                        help="write the timing-loop cases for LANES lanes only (center and drift runs)")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(0 if check() else 1)
    if arguments.timing:
        if os.path.abspath(arguments.output) == CASES:
            parser.error("--timing needs --output, since its cases are not among the committed ones")
        write_timing(arguments.timing, arguments.output, arguments.only)
        return
    if arguments.loss:
        case = case_loss(arguments.loss)
        result = case.write(arguments.output)
        east = sum(1 for _, user, _, _ in result.transfers if not user)
        print(f"{case.name}: cycles {case.cycles} east {east} status {len(result.transfers) - east}")
        return
    write_all(arguments.output, arguments.only)


if __name__ == "__main__":
    main()
