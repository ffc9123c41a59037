Timing loop at a lane's center and under drift
==============================================

Many more runs of the model than ``make lock-runs`` makes showed that the RTL
of feba0a3 still leaves the center lane, or locks on the wrong index position,
in about one center run in a hundred to three hundred, and that under a 40 ppm
drift of the symbol clock the strobes of most runs end a sample or more off
the symbol starts with lock held. ``make timing-runs`` (``model/timing_runs.py``)
now runs 2,000 center runs per lane count and noise from the true alignment,
with lane, alignment, first symbol's h and carrier phase drawn from the seed,
and 16 drift runs of 90,000 samples per direction and lane count. A center
run fails on any cycle end from 400 on whose winner is not the carrier's lane,
and on any locked east sample whose index position is wrong. A drift run fails
on any locked strobe more than 1/8 sample from a symbol start or with the
wrong index position, and on any symbol without exactly one strobe. The first
output of a seven-output cycle strobes the symbol start skipped one sample
before it (specification, section "Index-cycle grid") and is judged there;
``make lock-runs`` judges it at its own position, which is why each drift run
there shows one or two strobes off at its slips.

The detector
------------

``runs/timing_loop/detector_curve.py`` opens the loop (both timing gains 0)
and holds the timing offset fixed, six noise-free runs per offset at three
lanes, cycle ends 260 to 700 (run on the model of c5e4e5a; the detector is the
same on feba0a3)::

   tau (samples)   D mean (deg)   resultant   d = 1   128 score / S
         -0.2500         -157.5        0.80    0.97            22.5
         -0.1250          -85.1        0.97    0.35            26.9
         +0.0000           -2.9        0.97    0.00            26.0
         +0.1250           86.9        0.91    0.38            23.8
         +0.2500          178.0        0.77    0.96            19.3
         +0.3750          -62.6        0.88    0.19            17.8
         +0.5000           27.7        0.93    0.02            19.3
         +0.8750          -40.2        0.97    0.00            27.4
         +1.0000           42.1        0.97    0.03            24.7

D turns by about 720 degrees per sample, so eT, which wraps at +-90 degrees of
D, has a stable point every quarter sample, and d alternates between them.
The points a quarter and three quarters of a sample away have the wrong d. The
point half a sample away has the right d with the strobes half a sample off,
and the one a sample away, where score and spread are as at the true
alignment, puts the strobes a sample off with the right d. Only the points a
quarter sample and more away have a clearly lower score share (17.8 to 19.3
against 26.0), which the lock rule's 19/128 does not separate.

Causes
------

Three mechanisms show in the cycle ends of single runs on the model of
feba0a3 (``runs/timing_loop/trace.py``, with that commit's ``model/`` and this
checkout's ``model/timing_runs.py``):

- A fade of the held lane lets a neighbor take the win on self-noise. Seed 427
  at three lanes, noise-free, carrier on lane 2, lock held on lane 2 from
  cycle end 850: at cycle end 1,171 the scores are 58, 151 and 74 (top 16
  bits), and lane 1's 151 beats the holder's whole score of 2 x 74.
- A fade turns d while the timing is right, and the turned cycle ends' error
  walks mu to the next stable point. Seed 105 at three lanes, noise-free,
  carrier on lane 0: lock held with d = 0 from cycle end 700 at +0.043 sample;
  from cycle end 800, line magnitudes 43 and 80 pass the balance gate with
  d = 1 and eT near -12,000 for about 200 cycle ends, mu goes from 35,764 to
  45,491 and the offset from +0.043 to +0.189 sample, the held lock runs out
  near 1,000 and is acquired again at 1,250 with d = 1 at +0.313 sample.
- Under drift the first-order loop lags by about 0.07 sample before lock, and
  the fades, whose eT is zero, let the lag grow. Seed 5 at three lanes and +40 ppm: the
  coherence average stays negative to cycle end 2,700, so lock is not
  acquired, and the lag grows from 0.075 sample at 300 and 0.085 at 500 to
  0.46 at 1,400, where the loop sits by the stable point half a sample away
  with d as at the start. Lock is acquired there at 2,800.

The window of 256 cycle ends also delays the detector by about 128 cycle
ends. With ``KP_TIMING`` -256 the loop gain is about 0.007 per cycle end,
which leaves about 30 degrees of phase margin, so a faster integrator or a
larger gain makes the loop ring (see below).

Mend
----

Two rules change, in the specification, the model and ``cpm_reduce``
(3b968d6), with no change to the loop filters:

- While lock is held and the coherence average C is above twice the winner's
  spread, the winner is pinned to the held winner. The pin loads at E27 from
  the held state before that cycle end's update. After the signal ends C
  falls below 2 S after a median of 152 cycle ends (0 to 314, more than 256
  in 2 of the 80 signal-loss runs; ``runs/timing_loop/pin_release.py``), so
  the winner is mostly free again before the window holds noise alone.
- While lock is held, a cycle end whose d differs from the held decision gives
  no timing error.

The whole-line flags of the holder now load at E27 with the pin. At seven
edges apart E28 is the next cycle end's E21, where the compare reads them,
and the model has always used the flags of the cycle end before.

Then c5e4e5a removes the reduction's transport register of the lanes'
spreads, which held the same value as the lanes' own spread registers
whenever it was read. It brings the floorplan check's starting utilization
back under the band's edge (47.535% on the floorplan database of 3b968d6,
where synthesis grew the unchanged lanes, CORDICs and east port by
5,100 um2).

Rules tried and not kept
------------------------

Each was run in a scratch copy of the model. Only the first row's center
figure comes from 500 runs per case, the others from the runs that failed on
feba0a3 and 100 to 150 new seeds per case, and the drift figures from the
three-lane drift runs.

.. list-table::
   :header-rows: 1

   * - rule
     - what it gave
     - why not kept
   * - held winner pinned whenever lock is held, and eT taken around the held decision's stable point (16 bits), with the integrator started from the average step and half the proportional gain while held
     - center 3 failures of 2,000 (500 per case), drift 29 of 32
     - every signal-loss run keeps lock (0 of 80 pass with the unconditional pin), the acquisition case's inverted ``REF_TIMING`` steers mu a quarter sample instead of letting lock run out, and 126 of 160 acquisition runs from the true alignment lock
   * - integrator started at lock from the average step of the first-order loop
     - drift better with the halved gain
     - the average step before lock carries pull-in and bias of 6 to 13 steps per cycle end without drift (126 of 160 from the true alignment)
   * - first full window compared without a holder
     - a few center runs fewer
     - ``make acquisition`` 21 and 22 of 320
   * - no timing error before the first full window
     - two wrong-index runs fewer
     - ``make acquisition`` 19 of 320
   * - timing integrator before lock, ``KI_TIMING`` -4 to -32, or ``KP_TIMING`` -128 to -384
     - drift 1 to 27 of 32
     - the loop rings or lags more
   * - predicted error (Smith predictor on the loop's own steps)
     - drift 11 of 32
     - model and window mismatch
   * - balance gate at a third or a quarter
     - no clear change
     -

Figures
-------

All from the model of feba0a3 (a copy of its ``model/`` with this
checkout's ``model/timing_runs.py``) and of c5e4e5a, whose function is that
of 3b968d6. ``make timing-rtl`` and ``make lock-loss`` ran the RTL, which
matches the model beat for beat in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - feba0a3
     - c5e4e5a
   * - ``make timing-runs``, center, three lanes, noise-free: failing runs (winner away, wrong index position, never locked)
     - 10 of 2,000 (8, 2, 0)
     - 8 of 2,000 (8, 0, 0)
   * - same, three lanes, 30 LSB rms
     - 18 (17, 2, 1)
     - 18 (18, 2, 1)
   * - same, five lanes, noise-free
     - 11 (9, 2, 0)
     - 10 (9, 1, 0)
   * - same, five lanes, 30 LSB rms
     - 19 (18, 4, 1)
     - 17 (16, 3, 1)
   * - ``make timing-runs``, drift runs passing, three lanes, +40 / -40 ppm
     - 13 / 10 of 16
     - 13 / 12 of 16
   * - same, five lanes
     - 11 / 10 of 16
     - 11 / 11 of 16
   * - ``make timing-rtl``, 12 center and 64 drift runs of the RTL
     - 44 of 76 pass (cases from feba0a3's model)
     - 49 of 76 pass
   * - ``make lock-runs``
     - 401 of 444
     - 403 of 444
   * - signal-loss runs of ``make lock-runs`` passing
     - 42 of 80
     - 44 of 80
   * - ``make acquisition``; from the true alignment
     - 23 of 320; 129 of 160
     - 23 of 320; 129 of 160
   * - cycle ends of ``make acquisition`` with the lock flag at a right / wrong alignment
     - 21,334 / 94,150
     - 21,334 / 94,436
   * - ``make lock-loss`` (RTL), three lanes: samples and replies with lock from windows of noise alone
     - 376 and 1, in 3 of 4 runs
     - 656 and 2, in 3 of 4 runs
   * - same, five lanes
     - 376 and 1, in 3 of 4 runs
     - 224 and 1, in 3 of 4 runs
   * - bench items (``signoff run --only bench``)
     - 15 of 15
     - 15 of 15
   * - starting utilization (floorplan check's sum)
     - 47.457%
     - 47.411%

In the drift runs that fail, most locked strobes lie off in seeds 5, 10 and 15
at three lanes and 5, 9, 10, 11 and 15 at five (6,200 to 17,800 strobes
each), and 94 to 964 in the others. Seed 5 at +40 ppm ends a sample off the
symbol starts, by the slide before lock shown above.

A pin that holds whenever lock is held, with lock still judged on the
compare's own winner, kept the center lane in 18 more of the 55 failing
center runs, but 39 of 80 signal-loss runs failed with it (38 on feba0a3), so
it was not kept either.

Second mend
-----------

A second pass over the same runs (27a57e5) looked again at the three ways a
run fails. Traces of single drift runs (``model/timing_runs.py`` stimulus,
cycle ends in blocks of 100 to 250) show:

- Seed 15 at three lanes and -40 ppm holds lock on the true alignment from
  cycle end 600 to about 6,000, with the strobes within 0.08 sample. A fade
  then turns d at 227 of 250 cycle ends while the timing is still within 0.09
  sample, the held count runs out, and with the hold gone the turned cycle
  ends' error walks mu to the stable point a quarter sample away (-0.26 at
  6,500, -0.55 at 7,000) and on to a whole sample off, where lock is held again.
- Seed 5 at three lanes and +40 ppm lags by 0.08 sample from cycle end 300
  with the first-order loop. From 500 the detector's d turns at 57 of 100 cycle
  ends at a lag of 0.09 sample, and the loop slides before any lock
  (+0.22 at 700, +0.95 from 4,000 with lock held).
- Seed 7 at three lanes and -40 ppm lags by 0.14 sample when lock is first
  acquired at about cycle end 700, and its first locked strobes are more
  than 1/8 sample off. The loop then recovers as the integrator learns the drift.

At a lane's center, 20 of the 53 failing runs of c5e4e5a are off the lane at
cycle end 400 already. The mirror lane or a neighbor wins on the partial
windows, where a lane one or two steps away does not yet cancel, and the
center lane, whose score is then only 1.2 to 1.5 times the holder's (seed 564
at three lanes), cannot beat the holder's bonus until the coherence flag is set.

Two rules change in the specification, the model and ``cpm_reduce``:

- From the first full window, while the holder's coherence flag is set and
  lock was not held at the last E27, a lane must beat the holder by twice its
  score (held score ``3 (magA + magB)``). The flag loads at E27 beside the pin,
  and the pairwise compare grows from 27 to 28 bits.
- Once lock has been held since reset, a cycle end whose d differs from the
  decision last held gives no timing error, also after the hold ends. The
  held winner and decision now load only when lock is acquired, and a flag
  records that lock has been held.

Rules tried in a scratch copy of the model on this pass, on all 64 drift runs
and, where a row gives them, all 8,000 center runs of ``make timing-runs``,
``make acquisition`` with 16 runs each at offsets 0 and 4 per carrier, and
``make lock-runs``:

.. list-table::
   :header-rows: 1

   * - rule
     - drift runs passing of 64
     - center runs failing of 8,000
     - acquisition of 320; of 160 from the true alignment
     - signal-loss runs with lock from noise alone, of 80
   * - rules of c5e4e5a
     - 47
     - 53
     - 23; 129
     - 36
   * - integrator kept, not cleared, when the hold ends
     - 47
     -
     - 23; 129
     - 36
   * - ``KI_TIMING`` -2 while held (with the two rules below it: 50)
     -
     - 53
     - 23; 127
     - 41
   * - ``KI_TIMING`` -4, -8 or -16 while held, integrator kept
     - 50, 36, 2
     -
     -
     -
   * - integrator also before lock, ``KI_TIMING`` -1 to -4, from reset or from the first full window
     - 50 to 53
     - 67 (-4 from reset, with the decision rule below)
     - 12 center runs never lock
     -
   * - ``KP_TIMING`` -192, -320 or -384 before lock; -128 while held with ``KI_TIMING`` -2 or -4
     - 41 to 44; 40, 48
     -
     -
     -
   * - before lock, no timing error from a cycle end whose d differs from a decision that changes only after 32 to 128 cycle ends of the other d
     - 47 to 49
     -
     -
     -
   * - first full window compared without a holder
     -
     - 45
     - 21; 129
     - 36
   * - holder at 1.5 times its score while its flag is clear
     -
     - 66
     -
     -
   * - coherent holder at 4 times its score, held or not
     - 47
     - 31
     - 23; 132
     - 57
   * - coherent holder at 4 times its score before lock, and the decision rule kept after the hold
     - 49
     - 47
     - 23; 133
     - 36
   * - the same, and 4 times while held with C above 0
     -
     - 44
     - 23; 133
     - 39
   * - decision rule kept after the hold, alone
     - 49
     -
     - 23; 130
     - 36
   * - **kept: coherent holder at 3 times its score before lock, decision rule kept after the hold**
     - 49
     - 49
     - 23; 130
     - 36

The rows with the holder's rule before lock took the held state after the
last cycle end's update. The kept rule takes it before that update, as the
pin does, because at seven edges apart the flag must load at E27, and the
figures of the kept row are from the committed model. The holder at four
times its score costs a row of adders in each pair of the compare, three times
only a third input on the holder's term select, and the two differ by 2 of
8,000 center runs. Any hold that is stronger while lock is held keeps the held
lane through the windows after the signal ends, and the signal-loss runs then
carry lock from noise alone more often, so none was kept.

.. list-table:: Figures of 27a57e5 against c5e4e5a
   :header-rows: 1

   * - figure
     - c5e4e5a
     - 27a57e5
   * - ``make timing-runs``, center, three lanes, noise-free (winner away, wrong index position, never locked)
     - 8 (8, 0, 0)
     - 7 (7, 0, 0)
   * - same, three lanes, 30 LSB rms
     - 18 (18, 2, 1)
     - 17 (17, 2, 1)
   * - same, five lanes, noise-free
     - 10 (9, 1, 0)
     - 10 (9, 1, 0)
   * - same, five lanes, 30 LSB rms
     - 17 (16, 3, 1)
     - 15 (14, 2, 2)
   * - ``make timing-runs``, drift runs passing, three lanes, +40 / -40 ppm
     - 13 / 12 of 16
     - 13 / 13 of 16
   * - same, five lanes
     - 11 / 11 of 16
     - 11 / 12 of 16
   * - ``make lock-runs``; signal-loss runs passing
     - 403 of 444; 44 of 80
     - 403 of 444; 44 of 80
   * - ``make acquisition``; from the true alignment
     - 23 of 320; 129 of 160
     - 23 of 320; 130 of 160
   * - cycle ends of ``make acquisition`` with the lock flag at a right / wrong alignment
     - 21,334 / 94,436
     - 21,333 / 95,257

Third pass on the drift runs
----------------------------

A further pass (28 Dec 2026) tried rules that give the timing integrator the
drift at lock or run it before lock, in a scratch copy of the model of
27a57e5 whose switches leave it bit-exact to the model when off. The drift
runs ran on seeds 1 to 16 of ``make timing-runs`` and again on seeds 17 to 32,
since one to three runs either way are within the spread; center runs at 500
per case unless the row says 8,000. The average step before lock is an
exponential average of the first-order loop's step, whose mean is the drift
per cycle end.

.. list-table::
   :header-rows: 1

   * - rule
     - drift runs passing of 64, seeds 1-16; 17-32
     - center runs failing of 2,000 (of 8,000)
     - acquisition of 320; of 160 from the true alignment
     - signal-loss runs with lock from noise alone, of 80
   * - rules of 27a57e5
     - 49; 49
     - 10 (49)
     - 23; 130
     - 36
   * - at lock, integrator loaded from the average step (shift 8)
     - 54; 59
     -
     -
     -
   * - the same, loaded only when the average is at least 14 steps (about 27 ppm)
     - 52; 57
     - 11 (53)
     - 23; 130
     - 36
   * - the same, loaded at 10 steps; at half the average; with a shift-5 average mixed in
     - 54; 59 / 54; 57 / 56; 59
     - 11 / 10 / 21
     - 23; 128 / 23; 128 / 23; 122
     - 35 / 38 / 33
   * - integrator also before lock from the first full window at 8 times ``KI_TIMING``, kept when the hold ends
     - 56; 61
     - 25
     - 23; 114
     - 35
   * - the same at 4, 6, 12 or 16 times
     - 53, 55, 53, 46
     -
     -
     -
   * - before the first lock, the error taken round a slow decision (64 to 256 cycle ends, or frozen at the first full window)
     - 46 to 48
     -
     -
     -
   * - before lock, a cycle end without error repeats the average step
     - 49
     -
     -
     -

None was kept. Loading the integrator at lock removes most of the partial
failures but not the slides before lock, and the average at a lane's center
without drift wanders by 0 +- 5 steps (up to 15.6) against 20 +- 7.5 at
40 ppm, so it also loads the pull-in just before lock as drift: with the
floor of 14 steps, 4 more center runs fail (seeds 185, 1,267, 1,416 and 1,673
at three lanes), one of them locking again at a wrong index position. An
integrator before lock is the only rule that reduces the slides, but it
integrates the detector's wander and costs 16 runs from the true alignment.
Seed 7 at -40 ppm wanders from +0.038 to -0.068 sample without drift and
locks at -0.137 with it, even when the lag is gone by cycle end 400.

What stays open
---------------

Neither section is mended. At 27a57e5, 49 of the 8,000 center runs and 15 of
the 64 drift runs still fail in the model.

- Most center runs that fail lose the center lane before lock is acquired,
  while a neighbor or the mirror lane holds the win from the partial windows
  or through a fade (k 400 to about 700), or while lock is held and the
  coherence average is below twice the spread. A rule over the score, the
  spread and the coherence average that holds the winner through these
  fades also holds it after the signal ends, as the signal-loss runs show.
- Under a 40 ppm drift the first-order loop lags by 0.08 sample before lock,
  and the detector's own wander at four samples per symbol is of the same
  size. A run then slides to another stable point before lock and locks
  there with its strobes a quarter, half or a whole sample off, or its first
  locked strobes lie more than 1/8 sample off. An integrator before lock or
  a larger gain, which would shorten the lag, costs acquisition and center
  runs or makes the loop ring (tables above).
- The lock flag at a wrong alignment in ``make acquisition`` rose by 821
  cycle ends at 27a57e5 (286 at c5e4e5a).
