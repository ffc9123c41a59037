Kaolinite-CPMSYNC specification
===============================

Kaolinite-CPMSYNC (level and top module ``cpm_sync``) acquires a multi-h CPM
telemetry signal at four samples per symbol, without a preamble. The signal
has quaternary symbols (+-1, +-3) with a 3RC frequency pulse and h alternating
4/16 and 5/16 (the ARTM CPM of IRIG 106). It takes 12-bit I/Q samples from the down-converter
at one sample per clock, interpolates them at a fractional interval set by its
timing loop, raises them to the 16th power and correlates the result with a
bank of carrier-offset hypotheses (the lanes). A central reduction picks the
winning lane and derives the index-cycle position, a timing error and a carrier
error. Two proportional-integral loop filters turn those into the interpolator's
next fractional interval and a 32-bit carrier correction for the down-converter's
NCO. Interpolated samples wait 1,048 samples in an SRAM and register delay line
and leave on the east port tagged with the decisions of the window centered on
them.

The block is one flat IHP SG13G2 macro with one clock, ``clk``, at 140 MHz
(7.142 ns). Ports, registers and packets are in the interface specification
(the Kaolinite-CPMSYNC interface specification). This document gives the
arithmetic, the pipeline and the physical plan. The reference model in
``model/`` implements it bit for bit.

Why the 16th power works
------------------------

Over one symbol the CPM phase moves by a multiple of h times pi. Raised to the
16th power, a symbol at h = 4/16 moves the phase by a multiple of 4 pi, which
is no move at all, and a symbol at h = 5/16 moves it by an odd multiple of pi.
So the 16th power of the signal changes sign once per index cycle (two symbols,
eight samples) whatever the data, and its mean has period 16 samples. Its
spectrum has lines at odd multiples of 1/16 cycle per sample around 16 times
the carrier offset. We use the pair at +1/16 (line A) and -1/16 (line B).
Their spacing is the index-cycle rate, their mean is 16 times the carrier and
their phase difference is the timing within the index cycle.

Each index cycle is correlated against ``exp(-j pi g/8)`` (line A) and
``exp(+j pi g/8)`` (line B), where g = 0 to 7 is the sample's position in the
cycle. The phasors restart at g = 0 in every cycle while the signal changes
sign, so the window adds the partial sums of even cycles and subtracts those
of odd cycles (counted from reset). That is the same as running the phasors
on over the whole 16-sample period.

With a timing offset of tau samples and a 16th-power carrier phase psi, the
phases of the two lines are ``psi + pi tau/8 + cA`` and ``psi - pi tau/8 + cB``
for a band-limited 16th power. So ``phiA - phiB`` gives tau modulo eight
samples, which includes the index-cycle position, and ``phiA + phiB`` gives
``2 psi``. The constants cA and cB depend on the pulse shape and are absorbed
in the reference registers ``REF_TIMING`` and ``REF_CARRIER``.

Note that the 16th power of the signal is far wider than the sampling rate of
four samples per symbol, so the lines at +-1/16 carry aliases of the harmonics
at +-17/16 and +-15/16. In the reference model, with the raised-cosine pulse
over three symbols, these dominate: ``phiA - phiB`` moves by about 765 degrees
per sample of timing offset instead of 45, and the timing detector has about
two stable points per sample. The loop therefore pulls in only from within
about 1/8 sample of the true alignment, and the index decision is right only
then. ``make acquisition`` measures this over every offset of an index cycle in
steps of 1/8 sample (the acquisition run record gives the figures and three
acquisition rules that were tried). The lines are also weak against the data's
self-noise. At a lane's center a neighbor lane, whose line rotates by one turn
over the window and cancels, can still outscore the center lane now and then,
and its phases would then pull the timing loop, so the winner is held (section
"Magnitudes and winner"). Off the center the winning lane loses up to 3.9 dB
of line magnitude, and even from the true alignment the loop holds timing,
index position and winner in 130 of 160 runs of the model over carriers up to
1.5 lane steps. Self-noise in the center lane's own phases can still move the
loop to the stable point about a quarter sample away before lock, where the
index decision is wrong, a neighbor can still take the win before lock, and
under a drift of the symbol clock the first-order loop can slide to another
stable point before lock. In the model about one center run in 120 to 290
from the true alignment fails in one of these ways, and so do 15 of 64 runs
under a 40 ppm drift. The requirement allows none of these failures, and
they are listed as open faults in the README.

Number formats and rounding
---------------------------

Every requantization in the datapath is round half up followed by saturation
to the target width:

``rhu(v, s) = floor((v + 2^(s-1)) / 2^s)`` for s >= 1, and ``rhu(v, 0) = v``.

``satN(v)`` clamps v to the N-bit two's complement range. Samples are 12-bit
two's complement per rail from the west port to the lane mixer. Partial sums
are 16 bits and window sums 24 bits. Phases are 16-bit fractions of a full
turn (65,536 = 2 pi). Unless a width is given, intermediate values are exact.

The sample stream and its edges
-------------------------------

The datapath never stalls. Each clock carries one slot, which holds a sample or
nothing, and every unit sits a fixed number of edges behind the west port. We
number edges relative to the acceptance of a beat: edge E0 is the rising edge
at which the beat is captured by the west pin registers (the AXI transfer
edge), and stage En is the register loaded n edges later. A register read at
stage En sees the value held during the cycle that ends at that edge.

A configuration beat accepted at edge w writes its register at edge w+1. A
sample accepted at edge a therefore uses the new value at stage En exactly
when ``w <= a + n - 2``. Each configuration field is read at one stage, given
in the table below, so the model can place every write exactly.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - stage
     - unit
     - work
   * - E0
     - ``cpm_rx_port``
     - pin registers, acceptance, sample and configuration split
   * - E1
     - ``cpm_farrow``
     - tap register (shifts on each valid sample)
   * - E2
     - ``cpm_farrow``
     - coefficients V1, V2, index-cycle grid, interval taken at a cycle start
   * - E3
     - ``cpm_farrow``
     - first Horner product, W
   * - E4
     - ``cpm_farrow``
     - second Horner product, rounding, output y
   * - E5 to E12
     - ``cpm_power_chain``
     - four squarings of two stages each
   * - E13
     - ``cpm_power_chain``
     - broadcast register to the lanes
   * - E14, E15
     - ``cpm_lane``
     - lane NCO and mixer (products, then sum and rounding)
   * - E16, E17
     - ``cpm_lane``
     - line products, then sums, rounding and partial sums
   * - E18
     - ``cpm_lane``
     - window update and SRAM write
   * - E19
     - ``cpm_reduce``, ``cpm_lane``
     - transport register at the reduction, partial-sum magnitudes
   * - E20
     - ``cpm_reduce``, ``cpm_lane``
     - magnitudes, spread update
   * - E21
     - ``cpm_reduce``
     - winner compare with the hold, select with the CORDIC's first
       direction, spread transport register
   * - E22 to E27
     - ``cpm_reduce``
     - two iterated CORDICs, the flip and iterations 0 and 1 at E22, then two
       iterations an edge; lock average (E22 to E26)
   * - E28
     - ``cpm_reduce``
     - timing and carrier errors, index decision, lock
   * - E29
     - ``cpm_loop_filter``
     - gain products
   * - E30
     - ``cpm_loop_filter``
     - integrators and output registers (``nco_tdata``, next interval)

.. list-table:: Configuration read stages
   :header-rows: 1

   * - field
     - read at
   * - ``SHIFT`` field k (k = 1 to 4)
     - E(3+2k), carried to the squaring's second stage
   * - ``LANE_OFFSET``
     - E14, by the lane NCO, and E21 of the index-cycle end for the winner's
       offset in ``nco_tdata``
   * - ``REF_TIMING``, ``REF_CARRIER``, ``LOCK_THRESHOLD``, ``LOCK_COUNT``
     - E28 of the index-cycle end
   * - ``KP_TIMING``, ``KI_TIMING``, ``KP_CARRIER``, ``KI_CARRIER``
     - E29 of the index-cycle end

Interpolator
------------

``cpm_farrow`` is a piecewise-parabolic Farrow interpolator (alpha = 1/2) on
each rail. The tap register holds the four newest valid samples, x3 (newest),
x2, x1 and x0 (oldest), and interpolates between x1 and x2 at the fractional
interval mu. With M the interval in units of 2^-10:

.. code-block:: text

   V2 = x3 - x2 - x1 + x0                      (E2)
   V1 = -x3 + 3 x2 - x1 - x0                   (E2)
   W  = rhu(V1 * 2^10 + V2 * M, 9)             (E3, 17 bits)
   y  = sat12(rhu(x1 * 2^12 + W * M, 12))      (E4)

W is exact in 17 bits and needs no saturation. The interpolator makes one
output for each valid input. After reset the first three valid inputs only
fill the taps and make no output, so output j is made from input sample j+3.

The interval register ``mu`` is 18-bit two's complement in units of 2^-16
sample and lies in [-8192, 73728), that is [-1/8, 9/8) of a sample. The
interpolator takes ``M = rhu(mu, 6)`` (12 bits, -128 to 1152). Values outside
[0, 1) extrapolate slightly with the same polynomial. The margin gives the
wrap a hysteresis of a quarter sample.

Index-cycle grid
----------------

Each output gets a position c in its index cycle and a cycle length L of 7, 8
or 9 samples. The counter starts at c = 0 with L = 8 after reset and advances
on every output. At each cycle start (c = 0) the interpolator takes the
pending interval and the pending slip s (-1, 0 or +1) from the timing loop,
sets ``L = 8 + s`` and clears the pending slip. The output with c = L-1 ends
the index cycle. Its position in the 16th-power period is

.. list-table:: Grid position g
   :header-rows: 1

   * - L
     - g
   * - 8
     - g = c
   * - 9
     - g = c - 1, and the first output (c = 0) is a repeat of the previous
       cycle's g = 7 and takes no part in the correlation
   * - 7
     - g = c + 1 (position 0 is skipped)

An excluded output still advances the lane NCO phase. The repeated output of a long cycle is excluded because, after an upward wrap,
it lies within a quarter sample of the output before it. The symbol strobe
marks outputs with g = 0 or g = 4 that are not excluded, and the first output
of a seven-output cycle (g = 1), which is the nearest to the skipped symbol
start, so that every symbol carries one strobe. An excluded output is
tagged as position g = 7.

Power chain
-----------

``cpm_power_chain`` squares the complex sample four times. Each squaring
``cpm_square`` computes, from rails a and b (12 bits),

.. code-block:: text

   P = (a + b) * (a - b)                 (26 bits, exact)
   R = 2 a b                             (25 bits, exact)
   a' = sat12(rhu(P, sh))
   b' = sat12(rhu(R, sh))

where sh is that squaring's field of ``SHIFT`` (0 to 15). The first stage holds
the pre-adders, the radix-4 Booth partial products and their reduction, with
the rounding constant ``2^(sh-1)`` as one more row, to a sum and a carry word.
The second stage holds the final carry-propagate adder (Kogge-Stone), the
arithmetic right shift and the saturation.

The default ``SHIFT`` of 11, 11, 10, 11 suits a constant-envelope input
magnitude of 1,650 to 1,870 LSB (about -1.9 to -0.8 dBFS), where the chain
output magnitude lies between 256 and about 2,000 and no stage saturates. At
1,880 the third squaring already saturates (2,067 is clamped to 2,047). A level
error is raised to the 16th power, so the window is only about 1.1 dB wide for
one setting. For another nominal level A (LSB), choose shifts so that
``A^16 / 2^(8 s1 + 4 s2 + 2 s3 + s4)`` lies between 256 and 2,047 and no
intermediate magnitude exceeds 2,047. Full-scale rails (2,047 + j2,047) are
legal and saturate the first squaring's Q rail.

Lanes
-----

``LANES`` (3 to 5, default 3, see Size below) lanes receive the chain output from one
broadcast register. Lane k tests a 16th-power carrier offset of
``LANE_OFFSET[k]`` in units of 2^-16 cycle per sample.

Lane NCO and mixer
~~~~~~~~~~~~~~~~~~

The lane phase theta (16 bits) is 0 after reset. Each valid sample at E14 uses
the current theta, and theta then advances by ``LANE_OFFSET[k]`` modulo 2^16.
The table index is ``p = floor(((theta + 128) mod 2^16) / 256)`` (8 bits), and
with quadrant ``q = p[7:6]`` and ``r = p[5:0]`` the sine and cosine come from
the 65-entry quarter-wave table T below:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[r]
     - T[64-r]
   * - 1
     - T[64-r]
     - -T[r]
   * - 2
     - -T[r]
     - -T[64-r]
   * - 3
     - -T[64-r]
     - T[r]

``T[i] = floor(2047 sin(2 pi i/256) + 0.5)``, i = 0 to 64:

.. code-block:: text

   0 50 100 151 201 251 300 350 399 449 497 546 594 642 690 737
   783 830 875 920 965 1009 1052 1095 1137 1179 1219 1259 1299 1337 1375 1411
   1447 1483 1517 1550 1582 1614 1644 1674 1702 1729 1756 1781 1805 1828 1850 1871
   1891 1910 1927 1944 1959 1973 1986 1997 2008 2017 2025 2032 2037 2041 2045 2046
   2047

The mixer multiplies by ``exp(-j theta)``:

.. code-block:: text

   mI = sat12(rhu(zI cos + zQ sin, 11))      (products E14, sum E15)
   mQ = sat12(rhu(zQ cos - zI sin, 11))

Line correlation and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phasor constants are 12-bit fractions of 4,096, ``C[g] = round(4096
cos(pi g/8))`` and ``S[g] = round(4096 sin(pi g/8))``:

.. list-table::
   :header-rows: 1

   * - g
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - C[g]
     - 4096
     - 3784
     - 2896
     - 1567
     - 0
     - -1567
     - -2896
     - -3784
   * - S[g]
     - 0
     - 1567
     - 2896
     - 3784
     - 4096
     - 3784
     - 2896
     - 1567

.. code-block:: text

   aI = sat13(rhu(mI C + mQ S, 12))     line A, m exp(-j pi g/8)
   aQ = sat13(rhu(mQ C - mI S, 12))
   bI = sat13(rhu(mI C - mQ S, 12))     line B, m exp(+j pi g/8)
   bQ = sat13(rhu(mQ C + mI S, 12))

The four products are formed at E16 and the sums at E17. A term is at most
2,896 in magnitude (2,048 times the largest ``|C| + |S|`` of 5,792, over
4,096) and a partial sum holds at most eight terms (23,168), so neither
``sat13`` nor ``sat16`` can act and the hardware leaves them out. An excluded output
contributes zero to both lines. The four partial sums (line A and B, I and Q)
are 16 bits. The first output of a cycle loads them with its terms and every
later output adds with ``sat16``. When the cycle's last output has been added
(E17), the partial sums are complete.

Window sums and lane SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the last 256 partial sums (512 symbols) in its 256x64 SRAM,
one word per index cycle: line A I, line A Q, line B I and line B Q in bits
63:48, 47:32, 31:16 and 15:0. The window sums WA and WB (24 bits per rail)
are updated at E18 of each cycle end:

.. code-block:: text

   s = -1 if the cycle count is odd, else +1
   if F == 0:        W = s P
   else if F < 256:  W = W + s P
   else:             W = W + s (P - O)
   F = min(F + 1, 256)

where P is the new partial sum, O the oldest stored one, F the fill count
(0 after reset) and the cycle count is that of the ending cycle, 0 for the
first cycle after reset. The oldest word was written 256 cycles before, an
even number, so it has the same sign. The SRAM stores P unsigned by s. Since 256 saturated 16-bit values cannot leave 24 bits, W
needs no saturation. The SRAM address is the cycle count modulo 256.

Beside the window sums each lane keeps the spread, the sum of both lines'
partial-sum magnitudes over the same cycles, which only the lock rule reads.
With ``m(P) = mag(PA) + mag(PB)`` of the 16-bit rails (17 bits, ``mag`` as in
"Magnitudes and winner"), the spread follows the window's fill rule:
``S = m(P)`` when F == 0, ``S + m(P)`` while F < 256, and ``S + m(P) - m(O)``
after that, in 25 bits unsigned. A word stored unsigned by s has the same
magnitudes. The rail sizes of P are registered at E18, m(P) at E19 and S at
E20. m(O) is formed in the two edges after the oldest word is read. Each
index cycle the oldest word is read early in the cycle, before the new word is
written at the same address at the cycle end, so the read never sees the new
word and the SRAM is never on the loop path. Because the SRAM powers up with
unknown contents, O is never used until 256 words have been written.

Each of the four sums W + s P - s O is one three-input addition with the
two's complement carries of both negations folded into a +1
(``cpm_window_adder``): a row of full adders turns the three operands into a
sum and a carry word, and a Kogge-Stone adder adds those with the +1 as carry
in. Synthesis keeps the adder as a module of its own.

Reduction
---------

``cpm_reduce`` receives every lane's window sums at E19 after each cycle end.

Magnitudes and winner
~~~~~~~~~~~~~~~~~~~~~

For each lane and line, ``mag = max(|I|, |Q|) + rhu(min(|I|, |Q|), 1)`` (25
bits unsigned) and the lane score is ``magA + magB`` (26 bits). The holder is
the winner of the previous cycle end, lane 0 after reset. Its held score is:

.. code-block:: text

   k < 255:                  magA + magB + (magA >> 1) + (magB >> 1)
   k >= 255, flag set:       3 (magA + magB) if lock was not held, else 2 (magA + magB)
   k >= 255, flag clear:     magA + magB + magX + (magY >> 1)

with k the cycle end (counted from 0, so k = 255 is the first full window,
see below), X the holder's line that was the stronger at the previous cycle
end (A on a tie) and Y the other. Every other lane's held score is its score. The winner is the
lane with the largest held score, the lowest index on a tie (E21). At a
lane's center a neighbor whose line is nulled can outscore the center lane's
lines on self-noise alone while they fade, and its phases would then pull the
timing loop, so a lane must beat the holder by half the holder's score before
the first full window, and after it by the holder's line that was the
stronger at the previous cycle end and half the other, so that a fade of one
line costs the holder less, or by its whole score while the holder's
coherence flag is set. While the flag is set and lock was not held, a lane
must beat the holder by twice its score, so that a neighbor or the mirror
lane that won on the partial windows, where a lane's line does not yet
cancel, gives way to the center lane before lock. "Lock was not held" is
the held state as it stands before the update of the cycle end that loads
the flag, as for the pin below. The flag is set at each E27 for the next cycle end
when the average C after that cycle end's update is above ``-8 S``, with S
the winner's spread (see below), that is while the winner's average score is
above 11/128 of its spread, just above noise; it is set after reset. Each
lane registers which of its lines is the stronger between E22 and E26, and at
E27 every lane loads, for the next cycle end, whether each of its lines
enters its held score whole, from that order, the coherence flag and the
cycle count, so the compare's terms are selected by registers. These flags
load at E27 and not at E28, because at seven edges apart the next cycle end's
E21 is this cycle end's E28.

While lock is held and the signal is clearly coherent, the winner is pinned.
At each E27 the pin loads for the next cycle end: it is set when the held
state as it stands before that cycle end's update is set and the average C
after the update is above ``2 S``. While it is set, the winner is the held
winner whatever the scores, so that a neighbor's or the mirror lane's
self-noise cannot take the win through a fade of the held lane. On the signal
at a lane's center C averages about ``6 S``. After the signal ends, C falls
below ``2 S`` after about 150 cycle ends (0 to 314 in the model's signal-loss
runs), mostly before the window holds noise alone, and from then on a winner
that changes on noise counts a held lock down. The winner's unheld score is the one that lock
reads.

CORDIC
~~~~~~

Two CORDICs in vectoring mode take the winner's WA and WB. Each first maps
its vector into the right half plane (if x < 0, negate x and y and start z at
32,768, else at 0) and then runs 12 iterations, two per edge from E22 to E27.
Iteration i, with ``d = +1`` when y >= 0 and -1 otherwise:

.. code-block:: text

   x' = x + d rhu(y, i)
   y' = y - d rhu(x, i)
   z' = z + d atan[i]          (modulo 2^16)

``atan[i] = round(65536 atan(2^-i) / (2 pi))`` = 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5. The rounding of the shifted rail costs little in
hardware, because ``rhu(y, i) = (y >>> i) + y[i-1]`` and the extra bit is a
carry in. The phases phiA and phiB are the final z values.

x never decreases. It starts at ``|x| + |y|``, at most 2^24, and stays below
2^25, because iterations 1 to 11 multiply it by less than 1.76 and rounding
adds only a few units. After iteration 0 the magnitude of y is at most 2^23,
and after iteration i from 1 to 10 it is at most ``rhu(x, i) + 1.5 (i - 1)``,
with x as it enters the iteration, which is below 2^(25 - i). The hardware
therefore keeps x in 25 bits unsigned and y in 25 bits signed from iteration
1 on, and its results are those of unbounded integers.

Each CORDIC is iterated and has one register set (x, y and z) and one step
that applies two iterations per edge, the flip and iterations 0 and 1 at E22,
then 2 and 3 at E23 up to 10 and 11 at E27, with no two adders in series.
For the pair of iterations i and j = i + 1, with ``d = 1`` for the first
direction when y >= 0, the first iteration is left as its operands:

.. code-block:: text

   W = d ? ~(x >> i) : (x >> i)       e = d ? 1 - x[i-1] : x[i-1]
   U = d ? (y >>> i) : ~(y >>> i)     f = d ? y[i-1] : 1 - y[i-1]
   y1 = y + W + e                     x1 = x + U + f

Then ``rhu(y1, j) = (y >>> j) + (W >>> j) + c``, where c (0 to 2) is the carry
out of the low j bits of ``y + W + e`` plus bit j - 1 of that sum, and
``W >>> j`` is x shifted by i + j and inverted by d. ``rhu(x1, j)`` follows in the
same way from x and U. So each rail and each second direction is four words in
one row of 4:2 compressors and one adder, a subtraction taking both shifted
words inverted and 2 - c. The sign of y1 from its own carry tree selects the
result, and also one of the two angle sums ``z +/- atan[i] +/- atan[j]``, both
formed in parallel. Because c comes from a carry tree of its own, it is added
in bit 0 after the words, and its carry into bit 1 joins after the prefix
tree.

At E22 the step takes its words from the inputs. The flip and iteration 0
give x1 and y1 as one of x + y, x - y, y - x and -x - y, each two words and a
carry (``y - x = y + ~x + 1``). The sum -x - y is taken as a half-adder row of
~x, ~y and 1 plus a carry, because ~x + ~y + 2 would need two carries.
Iteration 1 is then the step's second iteration with shift 1, so the angle
starts at 32,768 for a flip plus or minus atan[0] and atan[1]. After a flip
the direction of iteration 0 depends on whether y is zero, so the reduction
forms it for every lane and registers the winner's along with WA and WB at
E21, which keeps the 24-bit compare off the load path.

Each CORDIC registers the reduction's event valid bits itself, one edge later,
and they select the step's shifts and angles, so the CORDIC needs no reset of
its own. The first direction of the next step is registered too, off at E22,
so the bits that steer most operands come straight from flops. While no select
bit is set, x and y drift but z adds zero, so z holds the phase from E27 until
the next cycle end's E22. A unit testbench compares the CORDIC with the
model's phases on every pair of edge values, axes, diagonals and 30,000 random
vectors, with idle gaps and changing inputs between loads.

The CORDICs and the winner's registers hold one cycle end's values from E21
to E28, so cycle ends must be at least seven edges apart. An index cycle has
at least seven outputs, and the reduction asserts the spacing in simulation.

Errors, index decision and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At E28, modulo 2^16:

.. code-block:: text

   D     = phiA - phiB - REF_TIMING
   d     = D[15] xor D[14]                 index decision
   eT    = signed(D[14:0])                 timing error, -16384 to 16383
           0 if 2 min(magA, magB) < max(magA, magB) of the winner
   eC    = phiA + phiB - REF_CARRIER       carrier error, signed 16 bits

D covers tau from -4 to +4 samples. The decision d says that the first symbol
of the index cycle in the block's grid is the h = 5/16 symbol, and eT is the
remaining timing error of -2 to +2 samples (8,192 per sample). While one of
the winner's lines is under half the other, the weak line's phase carries the
data's self-noise, which can hold eT off zero for hundreds of cycle ends and
walk mu to the stable point a quarter sample away, where d is wrong, so eT is
zero then. The reduction forms this flag from the winner's magnitudes at
E22.

Once lock has been held since reset, eT is also zero at a cycle end whose d
differs from the last held decision, the decision taken when lock was last
acquired. Such a cycle end's D lies nearer the other stable point a quarter
sample away, so its error would pull mu toward it. A fade that turns d
therefore leaves mu where it is, and only cycle ends that agree with the held
decision steer the loop. The rule stays after the hold ends, because a long
fade can turn d for long enough to run the held count out while the timing is
still right, and the loop would then walk to the other stable point and lock
there. Once lock is acquired again, the new held decision takes over.

At the gain control's level, noise scores as high as the signal, but its
score is a smaller share of the spread (about 0.08 of the winner's spread
against 0.19 on the signal in the model). Lock therefore weighs the score
against 19/128 of the spread and averages that margin over about 256 cycle
ends. The average C (34 bits signed), the lock counter (8 bits), the held
flag, the flag that lock has been held, the held winner and decision and the
previous winner and decision are 0 after reset. The held winner and decision
load only when lock is acquired. At each cycle end k (counted from 0), with ``score`` and ``S``
the winner's score and spread:

.. code-block:: text

   margin = 128 score - 19 S
   if k < 255:        C = 0
   else if k == 255:  C = -19 S
   else:              C = C + ((margin - C) >>> 8)
   good = score[25:10] >= LOCK_THRESHOLD and C > 0
   if not held:
       if good and winner == previous winner and d == previous d:
           count = min(count + 1, 255)
       else:
           count = 0
       if count >= 16 LOCK_COUNT:
           held = 1, held winner = winner, held d = d
   else if winner == held winner and d == held d:
       if good:
           count = min(count + 1, 255)
   else if count > 1:
       count = count - 1
   else:
       count = 0, held = 0
   lock = held and winner == held winner and d == held d

Lock is acquired on 16 ``LOCK_COUNT`` cycle ends in a row that are good and
repeat the winner and decision. It is then held, because the lines fade with
the data for up to several hundred cycle ends at a time, and during a fade the
score and C fall below their floors and d can flip now and then while the
loop stays at the true alignment. A held lock is shown only at cycle ends that
agree with the held winner and decision, and each cycle end that disagrees
counts down once, so lock falls for good after as many disagreeing cycle ends
as the count held (at most 255). Nothing else ends a held lock, so it has no
time limit after the signal ends. On noise at the input level the holder's
bonus keeps the held winner and d changes only as the window renews, so cycle
ends that agree, and show lock, can follow for hundreds of cycle ends, also from
windows that hold noise alone. The integration notes give the figures.

The average starts from minus the share at the first full window, because a
single window of noise can pass it. The winner's score and spread are registered at E22 (the score from the
winner's magnitudes, which stay until the next cycle end's E20),
``19 S`` at E23, the margin at E24, the step ``(margin - C) >>> 8`` at E25 and
the next C at E26, and C, the counter, the held state and lock load at E28.
Lock feeds no loop.

Loop filters
------------

Each ``cpm_loop_filter`` is a proportional-integral filter with a 32-bit
integrator (0 after reset). Products are formed at E29 and the sums at E30.
Each product takes its gain as eight radix-4 Booth digits, which select
multiples of the error as rows, and sums the rows in two levels of 4:2
compressors and a prefix adder.

Carrier:

.. code-block:: text

   IC        = sat32(IC + eC KI_CARRIER)
   nco_tdata = sat32(eC KP_CARRIER + IC + LANE_OFFSET[winner] * 2^12)

``nco_tdata`` takes the integrator after this cycle's update.

``nco_tdata`` is the estimated input carrier offset in units of 2^-32 cycle
per sample, the winner's offset scaled down by 16 plus the filter's
correction. It leaves on ``nco_tdata`` at E30, once per index cycle.

Timing:

.. code-block:: text

   step = clamp(rhu(eT KP_TIMING + (IT >>> 4), 16), -1024, +1024)
   IT   = held ? sat32(IT + eT KI_TIMING) : 0
   mu'  = mu + step
   if mu' >= 73728:   mu' = mu' - 65536, slip = +1
   if mu' < -8192:    mu' = mu' + 65536, slip = -1

``step`` takes the integrator before this cycle's update, shifted down by 4.
``held`` is the lock state loaded at this cycle end's E28, so the timing
integrator runs only while lock is held and is cleared otherwise: the loop
is of first order until lock, as acquisition needs, and while lock is held
the integrator carries a drift of the symbol clock through the cycle ends
whose eT is zero. The product eT KI_TIMING is still formed at E29.

mu is 32,768 after reset and is the pending interval, not the one in use.
The result is the new pending interval, loaded at E30 of the cycle end, with
the slip made pending beside it. A later E30 without a wrap leaves a pending
slip alone, and only a cycle start takes it. When an E30 and a cycle start's
E2 fall on the same edge, the cycle start takes the old pending values. The interpolator takes
both at its next cycle start. The step cap of 1/64 sample and the quarter-sample
hysteresis keep two slips at least 16 index cycles apart, so one pending slip
is never overwritten before it is taken.

Loop latency
------------

Cycle 0 is the edge that accepts the west sample from which the index cycle's
last output is interpolated. ``nco_tdata`` and the pending interval are
loaded at edge 30, so the loop latency is exactly 30 cycles in every case,
two under the specification's bound of 32. The new interval reaches the
samples at the next cycle start at E2, for a sample accepted at edge 29 or
later.

.. list-table:: Loop latency
   :header-rows: 1

   * - step
     - edges
     - cumulative
   * - Farrow (taps, coefficients, two Horner products with rounding)
     - 4
     - 4
   * - power chain
     - 8
     - 12
   * - broadcast register
     - 1
     - 13
   * - lane mixer
     - 2
     - 15
   * - line correlation and partial sum
     - 2
     - 17
   * - window update
     - 1
     - 18
   * - transport register at the reduction
     - 1
     - 19
   * - magnitudes
     - 1
     - 20
   * - winner compare and select
     - 1
     - 21
   * - CORDIC, 12 iterations at two per edge
     - 6
     - 27
   * - timing and carrier errors
     - 1
     - 28
   * - PI filters, the second stage being the output register
     - 2
     - 30

Delay line and tags
-------------------

``cpm_delay_line`` delays the outputs by 1,048 samples: 1,024 in two
256x48 SRAMs and 24 in registers. Output pairs (2p, 2p+1) form one 48-bit word
(even sample in bits 47:24). Words alternate between the two SRAMs, so each is
read and then rewritten at the same address once every four samples. The
delay counts samples, not cycles, so a gap at the west port reappears on the
east side about ten cycles later. Nothing is sent east until 1,048 outputs
have entered, and an SRAM word is never read before it has been written since
reset.

Output n leaves the delay line in the slot of output n+1048 and is pushed into
the east skid FIFO at edge E10 of that slot. It is tagged with:

- its grid position g, strobe and exclusion, regenerated on the east side from
  a slip FIFO that records the output count and direction of every cycle whose
  length is not 8;
- the decision (d and lock) of the latest index cycle whose last output has
  a count of at most n + 1,024, that is the window whose center is nearest
  the sample. Before the first decision since reset, d and lock are 0.

The index position bit is ``(g >= 4) xor d``, so 0 marks the h = 4/16 symbol.

Slips are at least 16 cycles (112 outputs) apart and the slip FIFO spans at
most 1,048 + 24 outputs, so 10 entries suffice and the FIFO has 16. Counts are
compared modulo 4,096, where "at most n + 1,024" means
``(n + 1024 - count) mod 4096 < 2048``. A decision leaves E28 24 edges after
its last output's E4, and the tag stage reads it 24 samples later plus
five edges, so a decision is always present when its first sample is tagged.

East port and skid FIFO
-----------------------

The east skid FIFO holds 32 tagged samples. ``rx_tready`` is registered, so
samples accepted before it falls are still in flight. A sample pushed at edge
e was accepted at edge e-10. The FIFO count is registered at the east edge and
``rx_tready`` is registered again at the west edge, so ``rx_tready`` for the
cycle after edge e+1 is high only when the FIFO held fewer than 20 entries
after edge e. From a count of 19, at most 12 more samples arrive before the
low ``rx_tready`` takes effect, so the FIFO never holds more than 31 and never
overflows. The
remaining room of 20 entries exceeds a status reply of ``LANES + 4`` beats, so
the backlog that a reply leaves under sustained traffic never lowers
``rx_tready``. The next request's gaps drain it.

``det_tready`` drives the load of the ``det_`` output registers directly (load
when ``det_tvalid`` is low or ``det_tready`` is high). A status reply, once its
snapshot is taken, goes ahead of the FIFO and is sent as one contiguous packet.
The cycle-level rules are in the interface specification.

Reset
-----

``rst_n`` is synchronous and active low. It is captured by a pin register and
then by one register per unit, so a low level sampled at edge r resets every
unit at edge r+2. Every valid bit, index-cycle marker, counter, FIFO pointer,
loop state and configuration register is reset. Datapath registers and the
SRAMs are not. The minimum reset is one cycle (``rst_n`` low at one rising
edge), because every state that must be cleared is cleared at a single edge,
clock-gated registers included (each gate's enable contains the reset). The
``rx_tready`` register also takes the pin register, so it falls after edge r+1
and no beat is accepted at the edge where the units are reset. After
``rst_n`` is sampled high at edge q, ``rx_tready`` rises after edge q+2 and
the first beat can be accepted at edge q+3. Nothing accepted before a reset
affects any output after it.

Clocks and test
---------------

There is one clock domain. ``clk`` reaches every register, SRAM and clock
gate through one balanced tree, with the root brought in from the south pin
channel. Registers that load once per index cycle (window sums, reduction and
loop filter state, configuration) sit behind ``cpm_clock_gate`` (an
``sg13g2_slgcp_1``) whose enable is the load or the local reset and whose test
enable is ``scan_en``.

The tree is built after placement. Registers are clustered in groups of at
most eight, the kit's fanout limit, and an H-tree joins the clusters from the
center of the register area. The trunk from the ``clk`` pin in the south
channel to that center is buffered every 100 um. The SRAMs and clock gates
form a separate branch of their own, balanced against the registers, because
their pins sit far from the flops they serve. Port budgets are taken against
the mean clock arrival at the registers, so the SDC is read again once the
tree exists and setup and hold are repaired from there.

Full scan uses mux-D flip-flops (``sg13g2_sdfrbpq_1``) in eight chains,
``scan_in[i]`` to ``scan_out[i]``, stitched by placement and balanced within
one flip-flop. The ``shift`` mode runs at 25 MHz (40 ns) with ``scan_en`` held
at 1. In the ``func`` mode ``scan_en`` is 0. The scan ports are declared in
the RTL, where ``scan_out`` is tied low until the chains are stitched.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) with 5% on-chip variation the period of
7.142 ns leaves about 5.9 ns of logic per stage once clock-to-output
(0.45 ns), setup with the scan multiplexer (0.35 ns), the setup uncertainty
(0.21 ns) and the derate are taken off. In the synthesized netlist the deepest stage
is still the CORDIC's step (section "CORDIC"), whose load path from the
winner's first direction to x arrives at 5.41 ns with an ideal clock and no
wires. Placed, it stays the worst path of the design, and placement repair
leaves it 0.09 ns short of the clock. The next are the timing loop filter's
state at E30 and the squaring's first stage (pre-adder, radix-4 Booth partial
products and two levels of 4:2 compressors), both about 4.8 ns, and the lanes'
products (4.3 to 4.7 ns). The loop filters' gain products take about 4.1 ns.

Every input except ``det_tready`` goes straight into a register at the pin and
every output comes straight from a register at the pin. The west budget of
4.64 ns on each side leaves about 2.3 ns inside the block for the pin
register's setup and the wire from the pin. ``det_tready`` has 3.73 ns inside
the block (7.142 - 3.2 - 0.21 ns) to reach the load enable of 37 ``det_``
registers and the FIFO read, and release 2.0's sign-off run leaves 0.24 ns
of it as slack at the slow corner. The SRAM read path binds. Clock to ``A_DOUT`` is about
5.2 ns at the slow corner, so every ``A_DOUT`` bit goes straight into a
register, and the SRAM clock pins may be clocked early within the 0.5 ns of
input setup slack.

Size
----

The first synthesis of the whole design (Yosys with the slow library and the
flow's area script) gave these cell counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cells without ABC's buffers
   * - 3
     - 94,535
     - 88,330
   * - 4
     - 107,035
     - 100,039
   * - 5
     - 125,652
     - 112,390

A lane is about 10,300 cells, dominated by its eight multipliers (four in the
mixer and four line products), the reduction 21,600 at three lanes, the power
chain 11,900, the Farrow 7,400, each loop filter 5,300 to 5,700 and the east
port 6,600. Every unit is two to six times the plan's estimate, because the plan
counted about 300 cells for a 12 by 12 multiplier where the kit's library
needs about 900. ``LANES`` is 3, the count nearest the planned 33,000 cells.

The frozen RTL (commit 6984bc8) synthesizes to 97,687 cells at three lanes.
The winner compare and the CORDIC were rewritten with carry-save rows and
Kogge-Stone adders, and the CORDIC adds both rotation directions of every
iteration, which cost about 3,100 cells over the first synthesis. After
freeze the lanes' window sums got their own adder module (``cpm_window_adder``,
section "Window sums and lane SRAM"), which brings the synthesized netlist to
99,410 cells. Sign-off counted 93,233 of them, buffers and ties aside. The
shorter squarer, lane, interpolator and CORDIC stages (section "Timing budget")
bring it to about 98,900 cells; sign-off counted 93,108 of them in a run on
the CORDIC change (``signoff run --only size``), against the specification's
ceiling of 200,000 cells. The third pass's
netlist starts the frozen core at 46.85%, and at 47.05% with its 931 shared
tie cells. With the loop filters' Booth gain products (section "Loop
filters"), made after the third pass, the synthesized netlist has 97,219 cells
and starts at 46.74% with ties. The window spread, the winner hold and the
lock average of release 2.0 add about 117,500 um2 of cells in synthesis
(about 106,560 cells in sign-off's count), and the frozen core then starts
at 50.43% with ties, which misses the 47% target. The pipelined CORDICs
were 8,394 cells and 87,269 um2 each. The iterated ones (section "CORDIC")
with the carry-save step are about 3,320 cells and 33,100 um2 each after
scan replacement, and the core now starts at 47.39% with ties.

With three lanes the acquisition range is three lane steps of 32 (about 1.5e-3
cycle per sample at the 16th power, about +-4.6e-5 cycle per sample at the
input).

Floorplan
---------

The starting utilization is the standard-cell area after scan replacement,
tie cells included, plus the SRAM area over the core area, before placement
repair and the clock tree add cells. Flops without a reset have their
``RESET_B`` tied high, and one tie cell serves up to eight of them (the
library's fanout limit), grouped by name at the floorplan and by location
after global placement. The core area is therefore

``(scan-ready cell area + LANES x 93,180.5 um2 + 141,699.8 um2) / 0.47``

and the die is 1.5 to 1 with the long side east-west, the core 10 um inside
it. The outline is fixed at RTL freeze from the frozen netlist.

- Lane SRAMs (784.48 x 118.78 um) lie along the north and south core edges,
  two in each row with a 40 um channel, pins toward the center (R0 on the
  north edge, MX on the south). A row needs 1,630 um of core width.
- Each lane's logic lies in a band along its SRAM's pin edge.
- The two delay-line SRAMs (596.48 x 118.78 um) face each other at the east
  end of the middle band, with the delay line and east port logic between them
  and the east edge.
- The middle band runs west to east with the data: west port and Farrow, power
  chain, then the reduction and loop filters at the center, where all lanes
  meet.
- West pins (``rx_``, ``nco_``) and east pins (``det_``) are on horizontal
  layers, ordered by bus and bit. South pins sit in the channel between the
  south SRAMs, which leads the clock and reset to the center.
- Every SRAM has a 20 um halo, and channels between SRAMs carry soft
  placement blockages.
- With three lanes the south row holds one SRAM, under the power chain. With
  five, the fifth stands upright at the east end of the middle band with its
  pins toward the reduction, the delay-line pair to its west.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, vertical
TopMetal1 straps and, over the SRAMs only, horizontal Metal5 straps that reach
the SRAMs' vertical Metal4 supply pins. A ``VDD`` and a ``VSS`` strap stand
every 37.62 um, and each taps every rail of its net where it crosses it, through
a via stack two cuts wide, so that Metal2 to Metal5 keep their tracks in the
core. The TopMetal1 straps are the block's supply pins. TopMetal2 stays with the chip. Static IR drop is at most
36 mV (3%) per rail, fed where the chip's TopMetal2 grid crosses the TopMetal1
pins.
