Lock after the signal ends
==========================

Release 2.2 holds lock once it is acquired. A held lock is shown at every
cycle end that agrees with the held winner and decision, and only a cycle end
that disagrees counts it down. When the signal gives way to noise at the input
level, the holder's bonus keeps the held winner and d changes only as the
window renews, so agreeing cycle ends, which show lock, follow for hundreds of
cycle ends. Some of them tag samples whose 512-symbol window holds noise
alone. This record adds the tests for that case and measures how far the
window statistics that the lock rule reads can tell a fade from noise. The RTL
and the specified rule are unchanged.

Tests
-----

``make lock-runs`` (``model/lock_runs.py``) now judges its signal-loss runs
at every cycle end whose window holds noise alone, that is, whose cycle end
256 before it ended four samples or more after the switch to noise. None may
show lock. The runs are 1,400 index cycles of the signal at the middle lane's
center from the true alignment, then 3,000 of noise alone (20 seeds each of
constant magnitude 1,650 to 1,870 LSB with a random phase on every sample, and
of complex Gaussian noise at 1,760 LSB rms), now at three and at five lanes.
The center runs also fail when they never lock, and 939d8ba judges the drift
runs by the timing of their locked strobes too, as ``make acquisition`` judges
timing lock: a locked strobe more than 1/8 sample from a symbol start or at the
wrong index position fails the run. Three of the four drift runs fail that
(94, 632 and 1 locked strobes off, every index position right), and ``make
lock-runs`` at 939d8ba passes 239 of 284 runs.

``make lock-loss`` (``scripts/lock_loss.sh``) runs the RTL bench on the
signal-loss case ``loss_3`` and ``loss_5``, which ``model/make_cases.py
--loss LANES`` writes at run time into the build folder: four runs after their
own resets (seeds 1 to 3 with constant-magnitude noise, seed 4 with Gaussian
noise), each 1,400 index cycles of the signal on the middle lane and 1,300
of noise, with a status request every 32 index cycles. The bench compares
every beat with the model as in every case, and for a segment of the new kind
``loss`` its check ``loss`` fails on an east sample with lock whose tagging
window holds noise alone, and on a status reply with lock of such a cycle end.
The bench finds the tagging cycle end from the NCO beats it has seen, by the
rule of the specification's section "Delay line and tags". A second check,
``loss_lock``, fails a run that shows no lock on the signal before the noise.

Results at e23e8b2 (model and RTL of 058fbfa, unchanged since release 2.2):

.. code-block:: text

   make lock-runs
   loss     44 of  80 runs pass (lock at the switch to noise, none from a window of noise alone, three and five lanes)
   after the signal ends, lock at up to 546 cycle ends in 80 runs, the last of them up to 703 cycle ends after the switch; lock from a window of noise alone in 36 runs
   FAIL lock runs: 242 of 284 runs pass (56 s)

   make lock-loss
   3 lanes: loss segment 0: 9374 east samples tagged from windows of noise alone, 24 with lock, 0 status replies with lock
   3 lanes: loss segment 1: 9374 east samples tagged from windows of noise alone, 16 with lock, 0 status replies with lock
   3 lanes: loss segment 2: 9374 east samples tagged from windows of noise alone, 0 with lock, 0 status replies with lock
   3 lanes: loss segment 3: 9374 east samples tagged from windows of noise alone, 224 with lock, 1 status replies with lock
   FAIL lock_loss_3: BENCH FAIL edge 13665: loss: segment 0: east sample 12231 since reset carries lock, tagged from cycle end 1657, whose window holds noise alone (265 errors)
   5 lanes: loss segment 1: 9374 east samples tagged from windows of noise alone, 16 with lock, 0 status replies with lock
   5 lanes: loss segment 3: 9374 east samples tagged from windows of noise alone, 216 with lock, 1 status replies with lock
   FAIL lock_loss_5: BENCH FAIL edge 37320: loss: segment 1: east sample 12287 since reset carries lock, tagged from cycle end 1664, whose window holds noise alone (233 errors)

Every other bench check passed in both runs, so the RTL matched the model beat
for beat, and ``loss_lock`` passed in all eight runs. The bench's count agrees
with the model's for the same seeds in ``make lock-runs``, which judges cycle
ends instead of samples: seeds 1, 2 and 4 at three lanes show lock at 3, 2 and
28 cycle ends from windows of noise alone there (24, 16 and 224 samples of
eight), and seeds 2 and 4 at five lanes at 2 and 27 (16 and 216). Both new checks fail on
the present design, which is how they were first seen to fail. Neither has
been seen to pass on a run that shows lock from a window of noise alone,
because no RTL or model rule here meets it. In the model's 40 three-lane loss
runs, 20 show lock from a window of noise alone, and 16 of the 40 at five
lanes. The previous criterion, no lock over the last 1,000 of the 3,000 noise
cycle ends, passed all 40 three-lane runs.

What the windows can tell
-------------------------

``runs/lock_loss/window_evidence.py`` runs the model over the 160 center runs
of ``make lock-runs`` (seeds 1 to 40, offsets 0 and 4, noise-free and 30 LSB
rms) and 80 signal-loss runs at three lanes, and records every cycle end's
winner, decision, score and spread. Lock feeds no loop, so any other lock rule
gives the same cycle ends, and the script replays rules on the records. Its
replay of the specified rule gives the model's lock at every cycle end. The
coherence share, the winner's score over its spread, which C averages against
19/128:

.. list-table::
   :header-rows: 1

   * - windows
     - cycle ends
     - minimum
     - 1%
     - 5%
     - median
     - 95%
     - 99%
     - maximum
   * - signal, center lane winner, from cycle end 400
     - 283,930
     - 0.059
     - 0.102
     - 0.126
     - 0.186
     - 0.246
     - 0.270
     - 0.337
   * - noise alone
     - 75,440
     - 0.025
     - 0.039
     - 0.049
     - 0.079
     - 0.121
     - 0.143
     - 0.186

The line's own window at a lane's center falls to the share of noise in 1% of
its cycle ends, and such fades last up to a few hundred cycle ends, while a
window of noise alone passes 19/128 in 0.5% of its cycle ends. A rule that
holds lock through the fades has to keep it through windows that look like
noise, and so it keeps it after the signal ends too. Replayed rules, each
counting center runs that never lock or have a right cycle end (center lane,
the run's majority decision) unlocked after the first lock, and loss runs with lock from a window
of noise alone:

.. list-table::
   :header-rows: 1

   * - rule for a held lock to be shown
     - center runs failing (cycle ends)
     - loss runs failing (cycle ends)
   * - specified: agrees with the held winner and decision
     - 2 of 160 (503)
     - 38 of 80 (3,489)
   * - also a faster average (>> 6) of score - 19/128 spread above 0
     - 104 (21,720)
     - 1 (11)
   * - the same at 16/128
     - 37 (5,190)
     - 2 (107)
   * - (>> 7) at 16/128
     - 17 (2,845)
     - 6 (125)
   * - (>> 7) at 14/128
     - 4 (784)
     - 18 (657)
   * - within 128 cycle ends after a window at 17/128 or more
     - 24 (2,039)
     - 12 (549)
   * - within 64 cycle ends after a window at 24/128 or more
     - 152 (55,166)
     - 1 (2)
   * - while the lag-one correlation of the last 256 west samples exceeds 0.5
     - 2 (503)
     - 0 (0)

The script prints the whole grid. No rule over the line windows keeps lock
through the fades and clears it from the first window of noise alone, and
each that lowers one count raises the other. Of the two center runs that fail
the specified rule, one first locks at the wrong index position (seed 40,
offset 4, noise-free) and one never locks (seed 34, offset 4, 30 LSB rms).
Over these windows, lock held through every fade at a lane's center and lock
never shown from a window of noise alone cannot both be had, so the rule
stays as specified and both misses stand in
``signoff/pending`` (``lock_runs``, ``lock_loss``). Meeting both would take
evidence of the signal beyond the line windows or a longer window, which is a
change of the architecture. The last row of the table is such a rule: the
lag-one correlation of the west samples (``runs/lock_loss/lag_one.py``) is
0.910 or more over any 256 samples of the signal at 30 LSB rms and at most
0.189 over 256 samples of either test noise, and a held lock shown only while
it exceeds 0.5 keeps the specified rule's center figures and clears every
window of noise alone in the replay. It is only as good as the noise is white,
though: noise that the down-converter's filter has narrowed to near the
signal's band correlates almost as strongly, and the block has no unit that
forms it (a complex product per sample and two averages).

Not done
--------

The replay covers three lanes only, and rules that change the winner, the
loops or the decision cannot be replayed this way. The lag-one rule was
replayed on the tests' white noise only, and no unit for it was designed. No
RTL was changed and no layout was run for this record.

After the timing walk mend
--------------------------

The mend of the timing walk at a lane's center (2736773, ``runs/lock_walk.rst``)
leaves the lock rule alone but changes the winner hold and the timing loop, so
the signal-loss figures move. In the model's ``make lock-runs`` 38 of 80
signal-loss runs show lock from a window of noise alone (36 before), the last
lock up to 756 cycle ends after the switch (703). ``make lock-loss`` on the RTL
of 2736773 gives 376 east samples and 1 status reply with lock tagged from
windows of noise alone in 3 of 4 runs at three lanes (segments 0, 1 and 3: 80,
16 and 280 samples) and 376 samples and 1 reply in 3 of 4 runs at five lanes
(88, 16 and 272), against 264 and 232 samples on the RTL of 058fbfa. The
tables above were not run again on the new model.
