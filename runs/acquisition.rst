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
data's own self-noise (256 times 2 x 30^2 / 1760^2 against the 98% of the
16th power that does not go into the lines). The figure therefore measures
the acquisition rule and not the noise. The specification gives no
acquisition time either. A window spans 256 index cycles, and the timing loop
at the default gains has a time constant of about 170 index cycles on the
true alignment (545 degrees of ``phiA - phiB`` per sample there, and a step of
``eT / 256``). Eight windows (2,048 index cycles, 4,096 symbols, 117 us at
140 MHz) leave the loop several time constants after its window has filled.
At the true alignment the worst strobe error of a cycle is 0.033 sample rms
(0.080 at most), and the detector's nearest other stable points, where the
decision flips, lie about 0.3 sample away, so 1/8 sample separates the two.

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

Not checked: the carrier loop, which closes through the down-converter that
the model does not contain (carrier lock is judged by the winner only), timing
drift, other levels and other ``SHIFT`` settings, and the RTL (the bench
shows it bit-exact against the model on the bench cases, but no acquisition
run was made on it).
