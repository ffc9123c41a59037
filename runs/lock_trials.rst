Loop and winner trials for lock at a lane's center
==================================================

Six of the 160 center runs of ``make lock-runs`` still fail on the model of
058fbfa (``runs/lock_hold.rst``): seeds 40/4 (noise-free) and 12/0 (30 LSB
rms) lock at the wrong index position, and seeds 23/0, 32/4, 34/4 and 37/0
lose the center lane. We traced those runs cycle end by cycle end and tried
changes to the timing loop, the winner hold and the lock rule in the model,
in two rounds. In the first none kept every listed figure. In the second one
candidate passes every lock run with no worse listed figure, at the cost of a
later lock. It is a model change only, so the design is unchanged and the
fault stays open (``signoff/pending``, ``lock_runs``).

What the traces show
--------------------

The timing step is the error times ``KP_TIMING`` / 2^16 (-eT/256 at the
defaults), a first-order loop of about 0.0076 per cycle end, behind a window
of 256 cycle ends. A bias of the error that lasts longer than the window is
followed in full, so the gain sets the speed of an excursion, not its size.
With the loop open, phiA - phiB turns 720 to 750 degrees per sample, and d
flips at +0.24 to +0.30 and -0.20 to -0.25 sample.

- Seed 40/4: lock is set near cycle end 880 at the true alignment. Line B then
  fades (magnitude 46 to 19 against line A's 218 to 162), and its phase,
  carried by the data's self-noise, holds the error at -6,500 to -12,400
  (about 0.1 sample of bias). mu walks 0.28 sample in about 800 cycle ends, d
  flips near 1,050, the held lock runs down by about 1,550 and is set again
  near 1,700 at the late stable point.
- Seed 12/0 at 30 LSB rms: the same walk happens before the first lock (cycle
  ends 400 to 1,300, line B 45 to 60 against line A 130 to 170), and lock is
  then set at +0.29 sample with C about +2.1e6.
- Winner changes: in seeds 23 and 32 the held lane fades while a neighbor
  stands at its old score (lane 0 at 136 against 83; lane 2 at 154 against
  lane 1 at 87). In seed 37, before lock, lane 2's self-noise beats 1.5 times
  lane 1's score and its phases pull the strobes to -0.10 sample. In seed 34
  lane 0, the holder from reset, wins while the windows fill and walks the
  loop to +0.14 and then +0.48 sample.
- With the timing held fixed (20 noise-free seeds), the winner's score over
  its spread is 0.204 at the true point and 0.123 at +0.28 sample, and C is
  above 0 at 53% of cycle ends against 3%. The runs that walked there in
  closed loop still had C above 0, so a lock test on C does not catch them.

First round
-----------

Each trial is a patch of ``model/cpm_model.py`` in ``runs/lock_trials/``,
which applies to the model of 3db2141 (unchanged since 058fbfa). Columns are
the passing runs of ``make lock-runs`` (drift, noise, center noise-free,
center at 30 LSB rms, signal loss; 4, 40, 80, 80 and 40 runs), the last
locked cycle end after the signal ends, ``make acquisition`` (runs locked of
320), the runs of 160 from the true alignment that hold timing, index
position and winner (``model/acquisition.py --offsets`` with the pair 0,4
given 16 times), and the locked cycle ends at a wrong timing or index position
in the four drift runs (``runs/lock_trials/drift_wrong_lock.py``).

.. list-table::
   :header-rows: 1

   * - trial
     - lock runs
     - last lock
     - acquisition
     - true alignment
     - drift, wrong lock
   * - design (058fbfa)
     - 4 / 40 / 78 / 76 / 40
     - 695
     - 23
     - 115
     - 355
   * - ``held_gain``: timing step / 4 while lock is held
     - 4 / 40 / 80 / 76 / 40
     - 735
     - 24
     - 120
     - 3,978
   * - ``hold_locked``: the winner is kept while lock is held
     - 4 / 40 / 79 / 77 / 40
     - 1,909
     - 23
     - 118
     - 327
   * - ``hold_strong``: as above, and the holder counts double from the first full window
     - 4 / 40 / 79 / 78 / 40
     - 1,909
     - 22
     - 120
     - 327
   * - ``lock_share``: lock is acquired only while C exceeds twice the spread term
     - 4 / 40 / 78 / 77 / 40
     - 695
     - 23
     - 115
     - 355
   * - ``settle``: no timing error before the first full window
     - 4 / 40 / 78 / 77 / 40
     - 695
     - 18
     - 117
     - 354
   * - ``balance``: no timing error while one of the winner's lines is under half the other
     - 4 / 40 / 80 / 77 / 40
     - 930
     - 20
     - 121
     - 1,630
   * - ``integrator``: ``KI_TIMING`` -1, integrator shifted down by 2
     - 4 / 40 / 78 / 78 / 40
     - 713
     - 25
     - 103
     - 0
   * - ``settle_balance_strong``
     - 4 / 40 / 80 / 80 / 40
     - 1,305
     - 18
     - 131
     - 1,295
   * - ``integrator_balance_strong``
     - 4 / 40 / 80 / 79 / 40
     - 1,909
     - 22
     - 116
     - 0
   * - ``integrator_settle_balance_strong``
     - 4 / 40 / 80 / 80 / 40
     - 1,317
     - 19
     - 120
     - 0

Every trial kept lock off on noise alone (40 of 40). The last trial passes all
244 lock runs, but blind acquisition falls from 23 to 19 of 320 (9 of the
design's locked runs lost and 5 gained, all near the edge of the pull-in
range) and lock stays up to 1,317 cycle ends after the signal ends. It would
also change the default of ``KI_TIMING``. Gating the error alone (``settle``,
``balance``) stops the walk but leaves the loop unable to follow drift, which
the integrator of ``integrator`` carries. ``lock_share`` removes only seed
12's wrong lock and halves the locked cycle ends in ``make acquisition``
(22,591 to 12,763).

Not tried: a carrier-phase test on phiA + phiB (the carrier loop does not
close in the model, so it can't be judged there), a sweep of ``KI_TIMING``
together with the integrator shift, and ``lock_share`` combined with the loop
changes. No RTL, testbench or document was changed, and nothing was
synthesized.

Second round
------------

The second round kept each change that acts on the loop or the winner to the
time while lock is held, so that pull-in before the first lock is untouched,
and added the stricter acquisition test against the wrong lock that forms
before it (seed 12). The patches are in ``runs/lock_trials/round2/`` and apply
to the model of 3e98db3. Columns as above.

.. list-table::
   :header-rows: 1

   * - trial
     - lock runs
     - last lock
     - acquisition
     - true alignment
     - drift, wrong lock
   * - design (058fbfa)
     - 4 / 40 / 78 / 76 / 40
     - 695
     - 23
     - 115
     - 355
   * - ``balance_held``: error gated on unbalanced lines only while held
     - 4 / 40 / 80 / 76 / 40
     - 919
     - 23
     - 118
     - 783
   * - ``balance_held_hold_locked``: and the winner kept while held
     - 4 / 40 / 80 / 77 / 40
     - 1,304
     - 23
     - 120
     - 1,294
   * - ``share_balance_held_hold_locked``: and ``lock_share``
     - 4 / 40 / 80 / 78 / 40
     - 1,304
     - 23
     - 118
     - 851
   * - ``integrator_held``: integrator only while held
     - 4 / 40 / 78 / 77 / 40
     - 722
     - 23
     - 112
     - 135
   * - ``integrator_shift3``: integrator always on, shifted down by 3
     - 4 / 40 / 78 / 76 / 40
     - 722
     - 23
     - 107
     - 137
   * - ``share_integrator_held_balance_held_hold_strong``
     - 4 / 40 / 80 / 80 / 40
     - 1,316
     - 22
     - 119
     - 115
   * - ``share_integrator_held_balance_held_hold_coherent_double``
     - 4 / 40 / 80 / 80 / 40
     - 771
     - 22
     - 118
     - 115
   * - ``share_integrator_held_balance_held_hold_stronger_line``
     - 4 / 40 / 80 / 79 / 40
     - 1,316
     - 23
     - 117
     - 115
   * - ``share_integrator_held_balance_held_hold_graded``
     - 4 / 40 / 80 / 80 / 40
     - 771
     - 23
     - 118
     - 115

The last trial is the first that passes all 244 lock runs without a worse
figure in the list. It makes four changes to the model:

- lock is acquired only while C exceeds twice the spread term;
- while lock is held and C is above 0, the winner stays;
- from the first full window the holder scores its score plus its stronger
  line plus half its weaker line, and twice its score while C is above -8
  times its spread;
- while lock is held, the timing error is zeroed when one of the winner's
  lines is under half the other, and the timing integrator runs
  (``KI_TIMING`` default -1, integrator shifted down by 2).

Its costs: lock comes later (first lock at a median cycle end of 861 against
756 noise-free and 1,012 against 840 at 30 LSB rms), three noisy center runs
never lock (one in the design), and two of them, 12/0 and 34/4, pass because
they stay unlocked, 34/4 at the stable point about +0.29 sample off. ``make
lock-runs`` does not require a center run to lock at all, so it counts such a
run as passed. In
``make acquisition`` the cycle ends with lock at the right alignment fall from
22,591 to 12,764. The drift runs still have 115 locked cycle ends with a
strobe more than 1/8 sample off. In the RTL it needs no multiplier and keeps
the loop latency: two magnitude compares and the held flag on the timing
error, a 34-bit compare for the acquisition test, a clock enable on the
timing integrator and its default, and for the graded holder a max and min,
a compare of C against the shifted spread and a wider select in the winner
path at E21, which carries release 2.2's worst setup paths and was not
synthesized. The specification, the interface's ``KI_TIMING`` default, the
timing filter replay in ``model/make_cases.py``, the generated cases, the RTL,
the testbench and a new layout would all have to follow. None of that was done,
so the design keeps the rule of 058fbfa.

Third round
-----------

The third round judged the trials by ``make lock-runs`` of 939d8ba, which
also fails a center run that never locks, a drift run with a locked strobe
more than 1/8 sample from a symbol start, and a signal-loss run with lock from
a window of noise alone, now at three and five lanes. By that measure the
second round's candidate fails three noisy center runs that never lock (12/0,
18/0 and 34/4) and 43 loss runs. Columns: passing runs of ``make lock-runs``
(drift, noise, center noise-free, center at 30 LSB rms, signal loss; 4, 40,
80, 80 and 80 runs), the locked strobes off in the three failing drift runs,
``make acquisition``, the 160 runs from the true alignment, the median first
lock in the center runs (noise-free and 30 LSB rms) and
the cycle ends of ``make acquisition`` with the lock flag at a right and a
wrong alignment. The trials are switches on the second round's candidate; a
dash is a figure that was not run.

.. list-table::
   :header-rows: 1

   * - trial
     - lock runs
     - drift strobes off
     - acquisition
     - true alignment
     - first lock
     - lock flag right / wrong
   * - design (058fbfa)
     - 1 / 40 / 78 / 76 / 44
     - 94 / 632 / 1
     - 23
     - 115
     - 756 / 840
     - 22,591 / 90,326
   * - second round's candidate
     - 1 / 40 / 80 / 77 / 37
     - 1 / 230 / 1
     - 23
     - 118
     - 861 / 1,012
     - 12,764 / -
   * - without its stricter acquisition test
     - 1 / 40 / 80 / 77 / 37
     - 1 / 210 / 1
     - -
     - -
     - -
     - -
   * - and the error gated on unbalanced lines before lock too
     - 1 / 40 / 80 / 78 / 36
     - 1 / 212 / 1
     - 23
     - 128
     - -
     - 21,321 / 91,116
   * - and the winner no longer kept while held
     - 1 / 40 / 80 / 78 / 39
     - 1 / 212 / 1
     - 23
     - 128
     - 756 / 836
     - 21,321 / 91,116
   * - as above without the graded holder
     - 1 / 40 / 80 / 76 / 42
     - 1 / 212 / 1
     - -
     - -
     - -
     - -
   * - as above with the graded holder, without the integrator
     - 1 / 40 / 80 / 78 / 41
     - 995 / 1,304 / 1
     - 23
     - 129
     - 756 / 836
     - 21,334 / 93,800
   * - graded holder, integrator shifted down by 3
     - 1 / 40 / 80 / 79 / 40
     - 1 / 406 / 1
     - -
     - -
     - -
     - -
   * - ``balance_graded_integrator4``: shifted down by 4
     - 1 / 40 / 80 / 79 / 42
     - 1 / 503 / 1
     - 23
     - 129
     - 756 / 836
     - 21,334 / 94,138

``runs/lock_trials/round3/balance_graded_integrator4.diff`` applies to the
model of 3bedf42 and makes three changes:

- the timing error is zeroed at every cycle end at which one of the winner's
  lines is under half the other, before lock as well as while it is held;
- the graded holder of the second round, from the first full window;
- while lock is held the timing integrator runs (``KI_TIMING`` default -1),
  and it enters the sum shifted down by 4.

It keeps the stricter acquisition test and the kept winner of the second round
out. Every center run passes but 34/4 at 30 LSB rms, which never locks and
leaves the center lane in the design too: lane 0, the holder from reset, wins
while the windows fill and walks the loop about 0.14 sample, after which C
stays below 0. Holding the timing error at zero for the first 128 cycle ends
on top of the candidate passes that run too (160 of 160 center runs), but
``make acquisition`` then locks 20 of 320 (22 with the error halved instead of
zeroed, 21 with zero for 64 cycle ends, which leaves 34/4 unlocked), so
pull-in needs those cycle ends. First lock comes as early as in the design, acquisition stays
at 23 of 320 and 129 of 160 from the true alignment lock (115 in the design).
Its costs are two more failing loss runs (38 of 80 against 36), more cycle
ends with the lock flag at a wrong alignment in ``make acquisition`` (94,138
against 90,326) and fewer at a right one (21,334 against 22,591), and a drift
run that still has 503 locked strobes off. With the integrator at a shift of
2 a held lock walks seed 32/0 at 30 LSB rms by 0.22 sample, because the
integrator keeps a bias of the error that the gating does not catch; without
the integrator the gating leaves the loop behind the drift. In the RTL it
needs two magnitude compares on the timing error, the graded holder's max,
min and compare of C in the winner path at E21, and the held flag and a clock
enable on the timing integrator. It is a model patch only. The specification,
the interface's ``KI_TIMING`` default, the timing filter replay in
``model/make_cases.py``, the cases, the RTL and the testbench would follow,
with a new layout.

With the center runs of ``make lock-runs`` at five lanes too (c4bc1b9), the
candidate passes 159 of 160 there as well, failing only 34/4 at 30 LSB rms
again, against 153 of 160 in the design.

The candidate was adopted at 2736773, with the holder's coherence flag taken
from the previous cycle end, the step taking the integrator before its update
and the integrator cleared when the held state ends; ``runs/lock_walk.rst``
gives its figures.

The figures of the lines with a dash were not run. The candidate's patch was
applied to a clean copy of the model of 3bedf42 and gave the switch version's
``make lock-runs`` output line for line, 23 of 320 in ``make acquisition``
and 129 of 160 from the true alignment. The first lock figures come from a
scratch script that runs the 160 center runs and takes the first cycle end
with lock.

How the figures were made
-------------------------

The single trials' figures come from runs of a scratch copy of the model with
each change behind a switch. Each clean patch gave the same results as its
switch on the 160 center runs, but its other figures were not run again from
the patch. Only ``integrator_settle_balance_strong`` was run again in full
from a clone with the patch committed (``make lock-runs``, ``make
acquisition``, the true-alignment runs and the drift script). The same holds
for the second round and ``share_integrator_held_balance_held_hold_graded``,
which was also applied to a clean clone of 5a06d2e, where ``make lock-runs``
gave 244 of 244 (last lock 771 cycle ends after the switch) and ``make
acquisition`` 23 of 320.

Drift runs
----------

``make lock-runs`` judged the drift runs by their strobe count only until 939d8ba. The drift
script also checks each strobe against the transmitter's symbol timing. On
the design's model, in seed 1 at -40 ppm, 327 locked cycle ends have a strobe
more than 1/8 sample from the symbol start (worst 0.173 sample), and 28 at
+40 ppm; seed 2 has none (``python3 runs/lock_trials/drift_wrong_lock.py``,
5 s, on 3db2141). A scratch copy of the script that tests the index position
alone finds it right at every locked cycle end. With ``KI_TIMING`` at 0 the
loop is of first order and lags a drifting symbol clock. This is listed with
``lock_runs`` in ``signoff/pending``.
