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

What stays open
---------------

- Most center runs that fail lose the center lane before lock is acquired,
  while a neighbor or the mirror lane holds the win from the partial windows
  or through a fade (k 400 to about 700), or while lock is held and the
  coherence average is below twice the spread. A rule over the score, the
  spread and the coherence average that holds the winner through these
  fades also holds it after the signal ends, as the signal-loss runs show.
- A run that slides to another stable point before lock, which the
  first-order loop does under a 40 ppm drift through long fades, locks there
  with its strobes a quarter, half or a whole sample off.
- The RTL's signal-loss runs at three lanes carry lock on more samples than
  on feba0a3 (656 and 2 replies against 376 and 1); at five lanes on fewer.
- The lock flag at a wrong alignment in ``make acquisition`` rose by 286 cycle
  ends.
- Not run: the layout of c5e4e5a to sign-off (``runs/release_2_3.rst``).
