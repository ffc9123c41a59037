Four function faults at the ports
=================================

Runs of the model and the RTL at the ports showed four faults of release 1.0:
a symbol strobe lost in every seven-output cycle, a west handshake at the edge
where the reset acts, lock on noise alone, and at a lane's center the winner
leaving the center lane and lock set with a wrong index position. The first
two were small and located. The last two lie in the specified lock rule and
detector. This record gives the tests, the mends and their figures. Every
figure names the commit of the model or RTL that made it. The layout of the
mended RTL is recorded in ``runs/release_2.rst``.

Tests
-----

The bench checks properties that come from the specification's rules and the
stimulus, not from the model's output, since the RTL and the model agree bit
for bit (f80adcf):

.. list-table::
   :header-rows: 1

   * - check
     - cases
     - rule
   * - strobes
     - all
     - consecutive east strobes are 3 to 5 east samples apart
   * - west_reset
     - all
     - no west handshake at edges r+2 to q+2 of any reset
   * - noise
     - ``acquisition``, noise segments
     - no lock on east samples or on status beat 0
   * - center_lane
     - ``acquisition``, center segments
     - the status winner is the center lane from cycle end 400 on
   * - center_index
     - ``acquisition``, center segments
     - every locked strobe carries the index position of ``truth.txt``, which
       the generator takes from the source's symbol times and each output's
       interpolation instant

The new case ``acquisition`` holds seven segments, each after its own reset:
40 ppm fast drift (41,000 samples), 0.1% slow drift with a fast timing gain
that slips both ways, constant-envelope noise with random phase and Gaussian
noise of 1,760 LSB rms (8,000 samples each), and three center runs on lane 1
(seeds 8, 13 and 22) of 2,048 index cycles with a status request every four
index cycles. ``make lock-runs`` (``model/lock_runs.py``) runs the model alone
over more seeds: drift at +-40 ppm (4 runs), 20 seeds of each noise kind and
40 center seeds at timing offsets 0 and 4.

Each test failed on release 1.0's RTL and model (80f5f23) with the tests of
f80adcf, bench by ``signoff run signoff/cpm_sync.toml --only bench``:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - errors before the mends
   * - ``reset_traffic``
     - west_reset
     - 5 (edges 702, 2302, 2325, 4102, 5640)
   * - ``slips``
     - strobes
     - 10 (gaps of 7)
   * - ``acquisition``
     - strobes
     - 3
   * - ``acquisition``
     - noise
     - 5,426 (2,352 and 3,072 locked east samples, 2 status replies)
   * - ``acquisition``
     - center_lane
     - 40 (seeds 8 and 22)
   * - ``acquisition``
     - center_index
     - 380 (8, 212 and 160 by seed)
   * - ``make lock-runs``
     - all
     - 59 of 124 runs pass: drift 2 of 4, noise 0 of 40, center 57 of 80

The bench's ``rx_tready`` assertion for the cycle before the reset acts
failed on release 1.0's ``cpm_rx_port`` with 5,315 errors in
``reset_traffic`` and 1 in ``reset_idle``.

Strobe in a seven-output cycle
------------------------------

A downward wrap of mu gives a cycle of seven outputs, g = 1 to 7, of which
only g = 4 was strobed, so the symbol that starts at the skipped position 0
had none. The first output of a seven-output cycle now carries the strobe, in
the delay line's tag stage and in the model (68560bf). Every other output bit
stays the same, and the slips case changed in 10 east words. After the mend
the strobes check passes in every case and the drift runs of ``make
lock-runs`` pass 4 of 4.

rx_tready at the reset edge
---------------------------

``rx_tready`` was loaded under the west port's unit reset register, one edge
behind the reset pin register, so it was still high in the cycle before the
edge where the units are reset. It now also takes the pin register and falls
after edge r+1, and its rise after q+2 is unchanged (68560bf). A beat accepted
at edge r or r+1 is dropped, and none is accepted from r+2 to q+2.

Lock on noise
-------------

At the level that the gain control holds, noise scores as high as the
signal: the winner's ``score[25:10]`` reached 296 on noise and 72 to 372 on
the clean aligned signal. Its score is a smaller share of the sum of the
partial-sum magnitudes over the window, though: about 0.08 on noise and 0.19
on the signal. Each lane now keeps that sum (the spread), and lock weighs the
score against 19/128 of it, averaged over about 256 cycle ends, with a lock
count in steps of 16 cycle ends (bbb6095 in the model, 3b8cb4a and aead62d in
the RTL).

Model figures of that rule alone (bbb6095), default registers, cycle ends
from 256 on:

.. list-table::
   :header-rows: 1

   * - input
     - runs
     - cycle ends with lock before (min / median / max)
     - after
   * - constant envelope 1,650 to 1,870 LSB, random phase
     - 60
     - 744 / 1,160 / 1,813
     - 0
   * - complex Gaussian, 1,760 LSB rms
     - 60
     - 29 / 462 / 798
     - 0

The highest running coherence on noise was 0.135, against the threshold of
19/128 = 0.148, a margin of 0.8 dB.

Center lane and index position
------------------------------

At a lane's center a neighbor lane sees the line turn by one full turn over
the window, so its line cancels and its score is self-noise. That self-noise
outscored the center lane in about one noise-free run in four, and the
neighbor's phases then pulled the timing loop. The last winner now holds
unless a lane beats it by half its score (the model's hold of 37df41c, in the
E21 pairwise compare of the RTL). Model figures of the hold alone (release
1.0's lock rule), 80 runs per row, cycle ends 400 to 2,047:

.. list-table::
   :header-rows: 1

   * - carrier (lane steps)
     - noise (LSB rms)
     - runs where the winner leaves the center, before and after
     - runs (cycle ends) with lock at a wrong index position, before and after
   * - 0
     - 0
     - 21, 1
     - 11 (403), 3 (272)
   * - -1
     - 0
     - 19, 0
     - 8 (220), 3 (162)
   * - +1
     - 0
     - 15, 1
     - 8 (383), 3 (273)
   * - 0
     - 30
     - 27, 5
     - 17 (2,596), 11 (2,468)

The rest comes from self-noise in the center lane's own phases. With the
phases forced from the center lane and the timing held at the true alignment,
the phase difference still passed 90 degrees (a wrong index decision) at 148
cycle ends in 8 of 80 runs. A loop settled at the stable point about a
quarter sample late gives the reduction the same scores, coherence and line
balance as the true one. A line-balance term in the lock rule
(``2 min(magA, magB) >= max(magA, magB)``) left the lock runs' figures
unchanged and was not taken.

Both mends together
-------------------

Model of 37df41c (hold and coherence lock), which the RTL of aead62d follows
bit for bit (bench 15 of 15 runs):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - mended
   * - ``make lock-runs``
     - 59 of 124
     - 122 of 124 (drift 4 of 4, noise 40 of 40, center 78 of 80)
   * - ``make acquisition``, runs locked
     - 19 of 320
     - 23 of 320
   * - per carrier -1.5, -0.75, 0, +0.75, +1.5 lane steps
     - 2, 7, 4, 3, 3
     - 3, 8, 4, 5, 3
   * - from the true alignment (16 seeds at offsets 0 and 4 per carrier)
     - 84 of 160
     - 115 of 160
   * - lock flag at the last cycle end, from the true alignment, per carrier
     - 19, 30, 32, 30, 21 of 32
     - 0, 21, 31, 20, 0 of 32
   * - first lock from the true alignment, lane center, noise-free
       (min / median / max index cycles)
     - 72 / 148 / 302 (240 runs at -1, 0 and +1 lane steps)
     - 577 / 756 / 1,342, 80 of 80 runs
   * - the same at 30 LSB rms
     -
     - 628 / 840 / 1,597, 79 of 80 runs

The two center runs that still fail are listed in ``signoff/pending``
(``lock_runs``): seed 40 at offset 4 sets lock on 318 strobes at the wrong
index position, and seed 23 at offset 0 leaves the center lane at 105 of
1,779 cycle ends after the loop has left the true alignment.

Weaknesses
----------

- Lock comes about five times later than before, since it waits for a full
  window, a positive average and 128 stable cycle ends.
- The lock flag is set in fewer runs off a lane's center (table above), and
  at the edges of the lanes' range not at all, because the signal's
  coherence there falls towards that of noise.
- The noise margin of the coherence threshold is 0.8 dB in the model.
- The bench's center_lane check reads the winner from status replies every
  four index cycles, so a shorter departure is seen only by ``make
  lock-runs``, which reads every cycle end. ``truth.txt`` holds only outputs
  within half a sample of a symbol start, so a locked strobe further off also
  fails center_index.
- The status case no longer shows the lock counter moving at its held-back
  reply (the counter stays 0 in its first 1,300 samples); the winner's phases
  and interval show the snapshot instead.
