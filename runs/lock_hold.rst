Held lock at a lane's center
============================

Release 2.0's lock rule restarted its count at any single cycle end whose
score was below ``LOCK_THRESHOLD`` or whose coherence average was not above 0,
and lock then needed 128 good cycle ends in a row again. At a lane's center
from the true alignment the lines fade with the data for tens to hundreds of
cycle ends at a time, so lock fell for 128 index cycles or more while the
winner, the index position and the strobes stayed right. In one noise-free
model run with the carrier on lane 1 (seed 25, offset 0) the score sank from
about 250 to 75 between cycle ends 1,500 and 1,650 and C stayed below 0 from
1,690 to the end of the run, while the winner stayed lane 1, d stayed 0 and mu
moved by less than 0.1 sample. In another (seed 12) line A's magnitude fell
from 130 to 14 over 300 cycle ends and d flipped back and forth for about 250
of them, while the loop stayed at the true alignment. Both traces are of the
model's cycle-end records, which are the same under either rule, since lock
feeds no loop.

The mend (058fbfa) keeps the rule that acquires lock and holds it once
acquired. The winner and decision of the cycle end that completes the count
are held. A later cycle end that agrees with them counts up when it is good
and otherwise leaves the count alone. One that disagrees counts down, and lock
falls for good when the count runs out. Lock is shown only at cycle ends that
agree with the held winner and decision, so the flips of d during a fade go
out without lock. Lock feeds no loop, so timing, carrier and winner are
unchanged. The specification gives the rule in section "Errors, index
decision and lock", and the interface specification in section "East port".

Tests
-----

``make lock-runs`` (``model/lock_runs.py``, bde49c6) now also runs the 80
center seeds and offsets at 30 LSB rms per rail, checks in every center run
that no strobe whose index position is right by the truth leaves without lock
after the run's first lock, and adds 40 signal-loss runs: 1,400 index cycles of
the center signal, then 3,000 of noise alone of both kinds, which must be
locked at the switch and unlocked over the last 1,000 cycle ends. The bench's
``acquisition`` case gains four center runs on lane 1 of 1,024 index cycles
(seeds 25 and 32 noise-free, 22 and 31 at 30 LSB rms) and the check
``center_hold``: in a center segment, after its first locked east sample, a
strobe that ``truth.txt`` gives with the same index position must carry lock.
Each of those runs begins with a status request of its first cycle end, so a
held state that a reset failed to clear shows in the reply, and a further
segment inverts bit 15 of ``REF_TIMING`` for 200 index cycles, which flips
every decision and leaves the timing error alone: the count runs down from 255
to 0, lock stays off at the first agreeing cycle end and is then acquired
again, each step asserted by the generator (1c5394e, 11075cd). ``make
bench-hold-fails`` (``tests/faults/bench_hold.sh``) runs the bench on a copy
of the RTL whose held lock restarts at a bad cycle end
(``tests/faults/lock_restart.sed``) and must see ``center_hold`` fail.

Before and after, with the same scripts, where "before" is release 2.1's rule
in a scratch copy of the model, and for the bench the RTL of 6436ba3's
``cpm_reduce.sv`` in a scratch copy (``make bench-hold-fails`` gives the same
count):

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1's rule
     - held lock
   * - center, noise-free, 80 runs
     - 52 pass (28 with right strobes sent without lock)
     - 78 pass
   * - center, 30 LSB rms, 80 runs
     - 42 pass (35 with right strobes sent without lock)
     - 76 pass
   * - signal loss, 40 runs
     - 36 pass, lock last set up to 252 cycle ends after the switch
     - 40 pass, lock last set up to 695 cycle ends after the switch
   * - bench ``acquisition``, ``center_hold``
     - 3,252 errors
     - 0 (bench 15 of 15, ``signoff run --only lock,design,bench,mutants,coverage`` at 11075cd)
   * - mutants, coverage
     -
     - 28 of 30 and 20 of 20, lines 1,070 of 1,070 and branches 377 of 379 (same run)
   * - ``make acquisition``, runs locked
     - 23 of 320
     - 23 of 320
   * - ``make acquisition``, cycle ends with the lock flag at a right / wrong alignment
     - 13,978 / 53,789 (106 runs with a wrong one)
     - 22,591 / 90,326 (106 runs)

The runs that still fail are those of the detector fault that the mend does
not reach: noise-free, seed 23 at offset 0 leaves the center lane at 105 cycle
ends and seed 40 at offset 4 locks 976 strobes at the wrong index position
(318 with release 2.1's rule) and sends 22 right strobes without lock; at
30 LSB rms, seed 12 at offset 0 locks 1,426 strobes at the wrong index position,
and seeds 32, 34 and 37 leave the center lane (seed 32 also sends 116 right
strobes without lock).

Weaknesses
----------

- A lock set at a wrong stable point is held as well, so it lasts longer. In
  the blind acquisition runs the lock flag stood at a wrong alignment at
  90,326 cycle ends against 53,789, in the same 106 of 320 runs, and the share
  of flagged cycle ends that are wrong stayed about 80%.
- After the signal ends lock can stay set for several hundred index cycles,
  because a fade and noise look alike to the score and to C, and only
  disagreeing cycle ends count the held state down.
- The winner leaving the center lane and lock at the wrong stable point
  (``signoff/pending``, ``lock_runs``) are not mended.

The layout of the held lock is recorded in ``runs/release_2_2.rst``. It
misses setup by 0.057 ns and is not signed off.
