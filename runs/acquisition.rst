Blind acquisition
=================

The first requirement asks the block to lock symbol timing, index position
and carrier without a preamble. ``model/acquisition.py`` (``make
acquisition``) measures that on the bit-exact reference model. Each run
resets the model, feeds it the CPM test signal of ``model/cpm_source.py`` at
one sample per cycle and judges every index-cycle end. A run has locked when,
from some cycle end within the budget to the last one simulated, every cycle
end is right on all three counts:

- timing: every strobe of the cycle (grid positions 0 and 4) lies within 1/8
  sample of a symbol start;
- index position: the strobe's index position bit, ``(g >= 4) xor d``, is 0
  exactly when that symbol has h = 4/16;
- carrier: the winner is the lane nearest the carrier.

The lock flag itself is printed but not judged.

.. list-table:: Settings of the measurement
   :header-rows: 1

   * - item
     - setting
     - reason
   * - timing offsets
     - 64, from 0 to 7 7/8 sample in steps of 1/8, where offset 0 puts the
       reset grid's strobes on the start of an h = 4/16 symbol
     - one whole index cycle
   * - carriers
     - -1.5, -0.75, 0, 0.75 and 1.5 lane steps (one step is 2^-15 cycle per
       sample at the input)
     - the lanes' range, whose edges lie half a lane step outside the outer
       lanes
   * - signal
     - quaternary 3RC, 1,760 LSB, 30 LSB rms noise per rail (32.4 dB per
       sample, Es/N0 38.4 dB), random carrier phase, a seed of its own per run
     - see below
   * - budget
     - 2,048 index cycles, then 256 more that must stay right
     - see below
   * - timing tolerance
     - 1/8 sample
     - see below

Neither the requirements nor the specification give an operating SNR. We
took the middle of the default ``SHIFT``'s level window and a noise at which,
after the 16th power, the thermal part is about 15% of the power of the
data's own self-noise (256 times 2 x 30^2 / 1760^2 against the 98.25% of the
16th power's power that is not in its mean, from ``model/line_harmonics.py``
below). The figure therefore measures
the acquisition rule and not the noise. The specification gives no
acquisition time either. A window spans 256 index cycles, and the timing loop
at the default gains has a time constant of about 170 index cycles on the
true alignment (545 degrees of ``phiA - phiB`` per sample there, and a step of
``eT / 256``). Eight windows (2,048 index cycles, 4,096 symbols, 117 us at
140 MHz) leave the loop several time constants after its window has filled.
In the runs below that hold timing from the true alignment, the last cycle's
worst strobe error is 0.033 sample rms (0.080 at most), and the detector's
nearest other stable points, where the decision flips, lie about 0.3 sample
away (180 degrees at 545 degrees per sample), so 1/8 sample separates the
two.

One full run takes 70 s with four workers.

Measurement on the specified design
-----------------------------------

``make acquisition`` on commit 214d297::

   acquisition rule spec: 64 timing offsets x 5 carriers, level 1760 LSB, noise 30 LSB rms per rail (SNR 32.4 dB per sample, Es/N0 38.4 dB)
   carrier (lane steps)   locked  timing and index   winner  lock flag
                  -1.50    2/64              2/64    10/64      31/64
                  -0.75    7/64              7/64    26/64      45/64
                   0.00    4/64              4/64    38/64      49/64
                   0.75    3/64              4/64    32/64      44/64
                   1.50    3/64              3/64     9/64      33/64
   offsets locked at every carrier (samples): none
   time to lock: median 1706, worst 2041 index cycles
   FAIL acquisition: 19 of 320 runs locked (5.9%) within 2048 index cycles, rule spec (70 s)

15 of the 19 runs that lock start within 1/8 sample of a symbol start
(offsets 7 7/8, 0, 1/8, 4 and 4 1/8). The four others (offsets 0.5, 3.75,
4.25 and 7.625) reach the true alignment only after the loop had wandered.
Of the 301 runs that do not lock, 293 end with strobes 0.18 to 1.98 samples
from a symbol start (median 1.01), at other stable points of ``phiA - phiB``
or on the way between them, and 8 end right but locked too late or lost it
on the way. This is the limit that the specification states in "Why the 16th
power works". The aliases of the 15th and 17th harmonics turn ``phiA - phiB``
by about 765 degrees per sample, so the detector has about two stable points
per sample, and only the true alignment and the point one symbol from it put
the strobes on symbol starts with the right index position.

A second cause shows from the true alignment itself. The same script on 16
runs each at offsets 0 and 4 per carrier (``python3 model/acquisition.py
--offsets 0,4,...`` with the pair given 16 times, commit 214d297)::

   carrier (lane steps)   locked  timing and index   winner  lock flag
                  -1.50    5/32              9/32    12/32      19/32
                  -0.75   18/32             21/32    22/32      30/32
                   0.00   32/32             32/32    32/32      32/32
                   0.75   20/32             25/32    22/32      30/32
                   1.50    9/32             10/32    14/32      21/32
   FAIL acquisition: 84 of 160 runs locked (52.5%) within 2048 index cycles, rule spec (33 s)

At a carrier off a lane center the winning lane loses line magnitude (3.9 dB
at half a lane step) while the data's self-noise stays, so another lane wins
now and then and the loop, fed that lane's phases, can leave the narrow basin
of the true alignment. No rule that only finds the alignment and then hands
over to the specified loop can do better than these figures.

The check fails as it must on a bad input. ``make acquisition-faults`` runs
two offsets that lock (0 and 4 at carrier 0), then the same runs against
strobes expected one sample late and against an index position one symbol
off::

   PASS acquisition: 2 of 2 runs locked (100.0%) within 2048 index cycles, rule spec (1 s)
   FAIL acquisition: 0 of 2 runs locked (0.0%) within 2048 index cycles, rule spec (1 s)
   FAIL acquisition: 0 of 2 runs locked (0.0%) within 2048 index cycles, rule spec (1 s)

Acquisition rules tried in the model
------------------------------------

We looked for a rule inside the specified units that brings the loop to the
true alignment from every offset before it closes. Each rule is a class in
``model/acquisition_rules.py`` that plans the first index cycles: the interval
(and slip) that the interpolator takes at each cycle start, restarts of the
lane windows, and readings of the reduction at cycle ends. Every unit keeps
its specified arithmetic, the specified loop takes over at the end of the
plan, and the default rule ``spec`` is the model unchanged. No rule changes
the closed loop, so the latency stays 30 cycles. Their extra logic (a cycle
counter, a multiplexer on the interval, a restart line to the lanes' fill
counters, two accumulators and one more angle) was not synthesized.

What the lines carry
~~~~~~~~~~~~~~~~~~~~

The mean of the 16th power has period 16 samples, and at four samples per
symbol its harmonic at 17/16 cycle per sample falls on line A and the one at
-17/16 on line B. ``python3 model/line_harmonics.py`` (commit 041f495) gives
them from the pulse::

    harmonic  magnitude  phase (deg)
        1/16    0.01968       -135.0
       15/16    0.00086        -45.0
       17/16    0.04476       -135.0
   17/16 over 1/16: 2.27
   line magnitude on a symbol start over half a sample off: 2.57
   phiA - phiB per sample: 545 degrees on a symbol start, 765 on average
   share of the 16th power's power in its mean: 1.75%

The two terms are in phase with the strobes on a symbol start. A fractional
offset e turns the alias against the fundamental, so the magnitude of either
line is ``|c1 + c17 exp(j 2 pi e)|``, the same on both lines, and their
product carries only the carrier. A whole-sample offset n turns both terms of
line A by ``n pi/8`` and of line B by ``-n pi/8``. Only ``phiA - phiB`` sees n,
and only once the fraction is known to a few hundredths of a sample, because
the fraction turns it by 545 degrees per sample. The fundamental alone gives n
directly, but it is the weaker term.

Attempt 1: interval search on the line magnitudes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the first 1,024 index cycles the interval steps through 0, 1/8, ... 7/8
sample, 128 cycles each, with the windows restarted at each step. The
interval at the peak of the first harmonic of the eight winner scores is
loaded, the windows restart and the specified loop closes at cycle 1,032
(rule ``magnitude_search``). ``make acquisition
ACQUISITION_RULE=magnitude_search`` on commit bde6db5::

   time to lock: median 1578, worst 2045 index cycles
   strobes within 0.125 / 0.5 sample of a symbol start when the loop closes: 44 / 78 of 320
   FAIL acquisition: 28 of 320 runs locked (8.8%) within 2048 index cycles, rule magnitude_search (77 s)

The magnitudes are alike at every whole-sample offset, so the search finds
the fraction only. The whole-sample part was right (strobes within half a
sample of a symbol start, modulo one symbol) in 78 of 320 runs, one in four
as chance gives, and the fraction was within 1/8 sample in 186 of 320 (0.18
sample rms), because 128 cycles per step leave the magnitudes noisy.

Attempt 2: whole samples from phiA - phiB on the magnitude peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the search of attempt 1 the interval at the peak is held for 256 cycles
with fresh windows. ``phiA - phiB - REF_TIMING`` over 45 degrees, rounded
modulo one symbol, gives up to two slips (one per cycle start) before the
loop closes at cycle 1,300 (rule ``magnitude_index``). On commit bde6db5::

   time to lock: median 1542.5, worst 2042 index cycles
   strobes within 0.125 / 0.5 sample of a symbol start when the loop closes: 61 / 88 of 320
   FAIL acquisition: 34 of 320 runs locked (10.6%) within 2048 index cycles, rule magnitude_index (72 s)

On the peak ``phiA - phiB`` moves by 545 degrees per sample, so a fraction
error of 0.04 sample already moves it by half a step of 45 degrees. With the
search's 0.18 sample rms the rounding is hardly better than chance (88 of 320
right).

Attempt 3: whole samples from the fundamental alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here the alias is taken out of the window. For the first 768 cycles the
interval steps by 2/17 sample from one index cycle to the next, over eight
values centered on the reset interval. The alias at 17/16 then turns once
over the eight steps and cancels in a window of 256 cycles, while the line at
1/16 turns by only 1/17 cycle, so ``phiA - phiB`` moves by 45 degrees per
sample over the whole index cycle with no other stable point. The phasors of
``phiA - phiB - REF_TIMING`` are summed over the 513 cycle ends with a full
window. A search as in attempt 1 (eight steps of 96 cycles) gives the
fraction, the whole-sample part follows from both, and the loop closes at
cycle 1,548 after the slips (rule ``dither_index``). On commit bde6db5::

   time to lock: median 1670, worst 2010 index cycles
   strobes within 0.125 / 0.5 sample of a symbol start when the loop closes: 41 / 85 of 320
   offset estimate at the reset interval: rms error 1.98 samples, within half a sample modulo one symbol in 80 of 320
   FAIL acquisition: 23 of 320 runs locked (7.2%) within 2048 index cycles, rule dither_index (71 s)

The estimate is right as often as chance. Two things limit it, and we did not
measure their shares. The fundamental is 2.27 times weaker than the alias that
the specified detector uses, while the data's self-noise stays. And the
interpolator is not a pure delay, because its error depends on the interval
and the 16th power magnifies that error, so the dithered cycles differ by
more than a time shift. Eight times the dither (6,144 cycles, rule
``long_dither_index``, search steps of 512 cycles) over a budget of 12,288
index cycles, at carrier 0 only (``python3 model/acquisition.py --rule
long_dither_index --budget 12288 --carriers 0`` on commit c25ee95)::

   offset estimate at the reset interval: rms error 1.30 samples, within half a sample modulo one symbol in 25 of 64
   FAIL acquisition: 18 of 64 runs locked (28.1%) within 12288 index cycles, rule long_dither_index (81 s)

Result
~~~~~~

.. list-table:: Runs locked within 2,048 index cycles, 64 offsets by 5 carriers
   :header-rows: 1

   * - rule
     - locked
     - strobes within 1/8 / 1/2 sample when the loop closes
     - time to lock, median / worst (index cycles)
     - run
   * - ``spec`` (as specified)
     - 19 (5.9%)
     - -
     - 1706 / 2041
     - ``make acquisition``, 214d297
   * - ``magnitude_search``
     - 28 (8.8%)
     - 44 / 78
     - 1578 / 2045
     - ``make acquisition ACQUISITION_RULE=...``, bde6db5
   * - ``magnitude_index``
     - 34 (10.6%)
     - 61 / 88
     - 1542.5 / 2042
     - same
   * - ``dither_index``
     - 23 (7.2%)
     - 41 / 85
     - 1670 / 2010
     - same

None of the three locks from every offset. Of the runs whose strobes are
within 1/8 sample when the loop closes, about half lock (24 of 44, 34 of 61
and 20 of 41), as from the true alignment (84 of 160), and a few others lock
after the loop wandered (4, 0 and 3). The rules therefore fail at finding the
alignment, and the specified loop then loses about half of what they find. At
four samples per symbol the whole-sample part of the timing is in the line's
fundamental only, and within the budget neither the magnitudes nor the
fundamental give it reliably. No specification change is proposed, and the
pending row keeps the specified design's figure with the best rule's beside
it.

Not checked: the carrier loop, which closes through the down-converter that
the model does not contain (carrier lock is judged by the winner only), timing
drift, other levels and other ``SHIFT`` settings, and the RTL (the bench
shows it bit-exact against the model on the bench cases, but no acquisition
run was made on it).
