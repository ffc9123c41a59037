"""Acquisition rules measured by model/acquisition.py, as variants of the reference model."""

import cmath
import math

from cpm_model import CpmSync, Farrow, Lane, Loop, MU_RESET, REF_TIMING_DEFAULT, Reduce, WINDOW_CYCLES

SAMPLE = 65536
DEGREE = 65536 / 360


# Plan of the first index cycles
# A rule sets the interval and slip that the interpolator takes at each cycle start, restarts
# the lane windows at chosen cycle starts and reads the reduction at cycle ends, until the
# specified loop closes at cycle `track`. The arithmetic of every unit stays as specified.

class PlannedLoop:
    def __init__(self, mu, slip=0):
        self.mu = mu
        self.slip = slip


class PlannedFarrow(Farrow):
    def __init__(self, plan):
        self.plan = plan
        super().__init__()

    def reset(self):
        super().reset()
        self.cycle = 0

    def push(self, sample_i, sample_q, sample_index, loop):
        if len(self.taps) >= 3 and self.position == 0:
            planned = self.plan.interval(self.cycle)
            self.cycle += 1
            if planned is not None:
                return super().push(sample_i, sample_q, sample_index, planned)
        return super().push(sample_i, sample_q, sample_index, loop)


class PlannedLane(Lane):
    def __init__(self, index, plan):
        self.plan = plan
        super().__init__(index)

    def take(self, z_i, z_q, output, offset):
        if output.start and self.plan.restart(self.cycles):
            # The SRAM word read 256 cycles after a restart is the one written at the restart
            self.fill = 0
            self.stored.clear()
        return super().take(z_i, z_q, output, offset)


class Plan:
    track = 0

    def interval(self, cycle):
        return None

    def restart(self, cycle):
        return cycle == self.track

    def cycle_end(self, cycle, result, loop):
        pass

    def close(self, loop, mu):
        loop.mu = mu
        loop.slip = 0
        loop.timing_integrator = 0
        loop.carrier_integrator = 0


class PlannedSync(CpmSync):
    plan_class = Plan

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.acquisition = self.plan_class()
        self.farrow = PlannedFarrow(self.acquisition)
        self.lane_units = [PlannedLane(k, self.acquisition) for k in range(self.lanes)]
        self.scratch = Loop()

    def reduce_e30(self, t, cycle):
        index = self.reduce.cycles
        if index >= self.acquisition.track:
            super().reduce_e30(t, cycle)
            return

        # Open loop: the reduction runs, but its filters work on a scratch copy
        loop = self.loop
        self.loop = self.scratch
        self.scratch.mu = loop.mu
        super().reduce_e30(t, cycle)
        self.loop = loop
        self.acquisition.cycle_end(index, cycle, loop)


def timing_difference(cycle, reference):
    """phiA - phiB - reference in degrees, -180 to 180."""
    value = (cycle.phase_a - cycle.phase_b - reference) & 0xFFFF
    return (value - 65536 if value >= 32768 else value) / DEGREE


def peak_fraction(scores):
    """Interval, in samples, at the peak of the first harmonic of scores taken over one sample."""
    harmonic = sum(score * cmath.exp(-2j * math.pi * k / len(scores)) for k, score in enumerate(scores))
    return (-cmath.phase(harmonic) / (2 * math.pi)) % 1.0


def shift_of(samples):
    """Whole-sample shift of -2 to 1 equal to samples modulo one symbol."""
    return (round(samples) + 2) % 4 - 2


def slip_plan(first, shift):
    """One slip per cycle start from `first` on, moving the strobes by -shift samples."""
    return {first + k: -1 if shift > 0 else 1 for k in range(abs(shift))}


class IntervalSearch(Plan):
    """Eight intervals over one sample, each for `step_cycles` with the windows restarted."""

    steps = 8
    step_cycles = 128
    search_start = 0
    gap = 8

    def __init__(self):
        self.search_end = self.search_start + self.steps * self.step_cycles
        self.scores = []
        self.best = None

    def search_step(self, cycle):
        if self.search_start <= cycle < self.search_end:
            return (cycle - self.search_start) // self.step_cycles
        return None

    def search_interval(self, cycle):
        return PlannedLoop(round(self.search_step(cycle) * SAMPLE / self.steps))

    def search_restart(self, cycle):
        return self.search_step(cycle) is not None and (cycle - self.search_start) % self.step_cycles == 0

    def search_end_cycle(self, cycle, result):
        """Collects the step's score; True at the end of the last step, with the best interval set."""
        if self.search_step(cycle) is None or (cycle - self.search_start) % self.step_cycles != self.step_cycles - 1:
            return False
        self.scores.append(result.score)
        if len(self.scores) < self.steps:
            return False
        self.fraction = peak_fraction(self.scores)
        self.best = round(self.fraction * SAMPLE)
        return True


# Attempt 1: interval search on the line magnitudes

class MagnitudeSearch(IntervalSearch):
    def __init__(self):
        super().__init__()
        self.track = self.search_end + self.gap

    def interval(self, cycle):
        if cycle < self.search_end:
            return self.search_interval(cycle)
        if cycle < self.track:
            return PlannedLoop(MU_RESET)
        assert self.best is not None, "loop closed before the search ended"
        return None

    def restart(self, cycle):
        return self.search_restart(cycle) or cycle == self.track

    def cycle_end(self, cycle, result, loop):
        if self.search_end_cycle(cycle, result):
            self.close(loop, self.best)


class MagnitudeSearchSync(PlannedSync):
    plan_class = MagnitudeSearch


# Attempt 2: interval search, then the whole-sample offset from phiA - phiB at the best interval

class MagnitudeIndex(IntervalSearch):
    measure_cycles = 256
    slip_room = 4

    def __init__(self):
        super().__init__()
        self.measure_start = self.search_end + self.gap
        self.measure_end = self.measure_start + self.measure_cycles
        self.slip_start = self.measure_end + self.gap
        self.track = self.slip_start + self.slip_room
        self.slips = None

    def interval(self, cycle):
        if cycle < self.search_end:
            return self.search_interval(cycle)
        if cycle < self.measure_start:
            return PlannedLoop(MU_RESET)
        assert self.best is not None, "interval needed before the search ended"
        if cycle < self.slip_start:
            return PlannedLoop(self.best)
        assert self.slips is not None, "slips needed before the measurement ended"
        if cycle < self.track:
            return PlannedLoop(self.best, self.slips.get(cycle, 0))
        return None

    def restart(self, cycle):
        return self.search_restart(cycle) or cycle in (self.measure_start, self.track)

    def cycle_end(self, cycle, result, loop):
        self.search_end_cycle(cycle, result)
        if cycle == self.measure_end - 1:
            # On the magnitude peak phiA - phiB moves by 45 degrees per whole sample of offset
            difference = timing_difference(result, REF_TIMING_DEFAULT)
            self.slips = slip_plan(self.slip_start, shift_of(difference / 45))
            self.close(loop, self.best)


class MagnitudeIndexSync(PlannedSync):
    plan_class = MagnitudeIndex


# Attempt 3: the whole-sample offset from the line at 1/16 alone, then the interval search

class DitherIndex(IntervalSearch):
    # The alias at 17/16 cycle per sample turns once over eight interval steps of 2/17 sample and
    # adds to nothing over a window of whole rounds, while the line at 1/16 turns by 1/17 cycle.
    dither = tuple(round((k - 3.5) * 2 / 17 * SAMPLE) for k in range(8))
    dither_cycles = 768
    search_start = dither_cycles
    step_cycles = 96
    slip_room = 4

    def __init__(self):
        super().__init__()
        self.slip_start = self.search_end + self.gap
        self.track = self.slip_start + self.slip_room
        self.fundamental = 0j
        self.slips = None
        self.estimate = None

    def interval(self, cycle):
        if cycle < self.search_start:
            return PlannedLoop(MU_RESET + self.dither[cycle % 8])
        if cycle < self.search_end:
            return self.search_interval(cycle)
        if cycle < self.slip_start:
            return PlannedLoop(MU_RESET)
        assert self.slips is not None, "slips needed before the search ended"
        if cycle < self.track:
            return PlannedLoop(self.best, self.slips.get(cycle, 0))
        return None

    def restart(self, cycle):
        return self.search_restart(cycle) or cycle == self.track

    def cycle_end(self, cycle, result, loop):
        if WINDOW_CYCLES - 1 <= cycle < self.search_start:
            angle = math.radians(timing_difference(result, REF_TIMING_DEFAULT))
            self.fundamental += cmath.exp(1j * angle)
        if self.search_end_cycle(cycle, result):
            # Offset at the reset interval at 45 degrees per sample, then moved by the best interval
            self.estimate = math.degrees(cmath.phase(self.fundamental)) / 45
            shift = shift_of(self.estimate + self.fraction - MU_RESET / SAMPLE)
            self.slips = slip_plan(self.slip_start, shift)
            self.close(loop, self.best)


class DitherIndexSync(PlannedSync):
    plan_class = DitherIndex


# Attempt 3 with eight times the dither and about five times the search, for a longer budget

class LongDitherIndex(DitherIndex):
    dither_cycles = 6144
    search_start = dither_cycles
    step_cycles = 512


class LongDitherIndexSync(PlannedSync):
    plan_class = LongDitherIndex


# The lock rule before the coherence margin, for comparison of the lock flag
# Lock feeds no loop, so the rule runs beside the specified reduction and only replaces lock.

class MagnitudeLockReduce(Reduce):
    def reset(self):
        super().reset()
        self.magnitude_counter = 0

    def finish(self, cycle, config, loop):
        winner, decision = self.previous_winner, self.previous_decision
        super().finish(cycle, config, loop)
        stable = cycle.winner == winner and cycle.decision == decision
        if (cycle.score >> 10) >= config.read("lock_threshold", cycle.edge0 + 28) and stable:
            self.magnitude_counter = min(self.magnitude_counter + 1, 15)
        else:
            self.magnitude_counter = 0
        cycle.lock = int(self.magnitude_counter >= config.read("lock_count", cycle.edge0 + 28))
        cycle.lock_counter = self.magnitude_counter


class MagnitudeLockSync(CpmSync):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.reduce = MagnitudeLockReduce(self.lanes)


# Winner by the largest score alone, without the hold

class FreeWinnerReduce(Reduce):
    def select(self, magnitude_a, magnitude_b, scores):
        return max(range(self.lanes), key=lambda k: (scores[k], -k))


class FreeWinnerSync(CpmSync):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.reduce = FreeWinnerReduce(self.lanes)


RULES = {
    "spec": CpmSync,
    "free_winner": FreeWinnerSync,
    "magnitude_search": MagnitudeSearchSync,
    "magnitude_index": MagnitudeIndexSync,
    "dither_index": DitherIndexSync,
    "long_dither_index": LongDitherIndexSync,
    "magnitude_lock": MagnitudeLockSync,
}
