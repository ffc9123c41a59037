Mutants and coverage
====================

``signoff run signoff/cpm_sync.toml --only mutants -j 3`` on the RTL and
cases of commit d57431e caught 28 of 30 mutants in the general draw and 19
of 20 in control logic (bars 85% and 70%), in 317 s. ``--only coverage -j 3``
on the same commit gave 100% of lines (1,057 of 1,057) and 99.46% of branches
(368 of 370). The twelve bench runs took 4.0 s of simulation together, against
the 40 s limit.

.. list-table::
   :header-rows: 1

   * - commit
     - general draw
     - control logic
     - survivors
     - time
   * - 3f4bec3, carry-save CORDIC
     - 27 of 30
     - 19 of 20
     - 17, 22, 26 and 95
     - 306 s
   * - d57431e, full-scale tones in ``levels``
     - 28 of 30
     - 19 of 20
     - 17, 22 and 95
     - 317 s

The carry-save CORDIC moved the draw, and mutants 17 and 22 are the ones
numbered 19 and 24 before it. Only the cases changed between the two
commits, so both runs drew the same mutants. Earlier runs gave 28 of 30 and
19 of 20 on commit 58d5d88, 28 of 30 and 18 of 20 on commit 8d1541a, 28 of 30
and 19 of 20 on commit 46d19f9, and 29 of 30 on commit 2674aa2, before the
reduction's compare was rewritten. The draw follows the netlist, so changes
to the RTL move which mutants are drawn.

Survivors answered by better cases
----------------------------------

The first run, on commit 00d5878 with four lanes, left six survivors. Four
got better cases and are caught, and so are two later survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - slip FIFO write pointer bit 3 stuck at 0 (``cpm_delay_line``, 100 in this draw)
     - ``slips``, which has 20 slips since reset
   * - snapshot lock-counter capture always enabled (``cpm_tx_port`` line 149, 93 in this draw)
     - ``acquisition``, in its eighth segment
   * - winner offset bit 3 stuck at 0 (``cpm_reduce`` line 273, 24 in this draw)
     - ``config``, whose written lane offsets have bit 3 set and each win
   * - a lane product bit stuck at 0 (``cpm_lane``, not in this draw)
     - ``reset_traffic``
   * - lane 0's oldest-word clock gate with its enable inverted (``cpm_lane`` line 552, 96 in this draw)
     - ``acquisition``, in its last segment
   * - bit 21 of ``x_term_shifted`` inverted in the carry of line A's y rail counter-clockwise 4:2 row (``cpm_cordic`` line 58, 26 in this draw)
     - ``levels``, in its line A tone
   * - the reduction's E27 flag gate always enabled (``cpm_reduce`` line 510, ``!rst_n`` stuck at 1, 91 in the control draw of 3b968d6)
     - ``acquisition``, in its third noise segment

The snapshot mutant was caught by ``status`` until the lock rule changed.
Its first reply is held back by ``det_tready`` past the next cycle end, but
the counter now counts only after the windows are full and the coherence
average is positive, so it stays at 0 in that case. The eighth segment of
``acquisition`` is a center run with one status request, whose snapshot is
cycle end 519 (counted from 0), the last one whose counter over 16 is 0. It holds
``det_tready`` low for 16 edges until cycle end 520 has passed E30. The skid
FIFO peaks at 10 entries, so the west port does not stall. With the mutant
the reply shows the later counter:

.. code-block:: text

   ERROR edge 131548: det_ beat 122894 is edge 131548 tuser 1 tlast 0 data 31040208,
   expected edge 131548 tuser 1 tlast 0 data 31000208

The E27 flag gate mutant survived the first run on the RTL of 3b968d6
(``make ci`` at ef0e440: control draw 19 of 20). With the gate always open,
the whole-line flags and the pin reload at every edge and take the state
after E28. At eight edges apart the last reload before the next E21 falls on
that E28 and still sees the old state, so only a longer index cycle, or a gap
in the west stream, shows the mutant. The third noise segment of
``acquisition`` (Gaussian seed 7) has a close race at cycle end 254, where the
holder still adds half of each line, and three idle cycles in that index
cycle. With the gate forced open by hand the bench fails there (NCO beat
8422, ``01df8a00`` against ``00484e00``), and ``signoff run --only
bench,mutants`` then leaves only survivor 17 in the draw (29 of 30 and 20 of
20).

The winner offset mutant became a survivor when the winner hold came in,
because lane 1 no longer won within the case. Since commit e583d63
the ``config`` case runs 1,200 more samples after the last offset write, and
the mutant fails there on the NCO beats (edge 4787, ``f4a9cb00`` against
``f4aa4b00``).

The oldest-word mutant loads the register at every edge except the intended
one. The window sums still get the right word one edge late, because they use
it at the next cycle end. The window spread does not. ``oldest_size`` loads
two edges after the read and then still sees the previous read's word, so at
cycle end m lane 0's spread subtracts the word of cycle end m-257 instead of
m-256. The first subtraction after a reset takes the word that address 255
held before it was written again, which the SRAM keeps across the reset. From
the first full window on, the mutant's spread is therefore the true one plus
the magnitude of the word 256 cycle ends old, less that stale word. At 1,760
LSB the two are of about the same size (a partial sum's magnitude averages
4,746). The spread only reaches an output through the sign of the coherence
average while lane 0 wins. In 24 lane 0 center runs at that level, each after
the eighth segment, the lock moved by at most one cycle end.

The last segment of ``acquisition`` therefore runs lane 0 at 1,500 LSB, where
a partial sum's magnitude averages 368, with ``LOCK_THRESHOLD`` lowered to 8.
The eighth segment leaves a word of magnitude 4,429 at address 255, so the
mutant's spread is 4.1% low at cycle end 256 and 4.4% low at cycle end 556.
With the fault copied into a model that is not kept, the first positive
coherence average moves from cycle end 556 to 525 and the lock from 683 to
652. The mutant run fails with the same 312 differences as that model. Of
these, 248 are the lock bit of east samples and 64 are beat 0 of status
replies, in the counter over 16 and in 8 of them also the lock bit:

.. code-block:: text

   ERROR edge 136198: det_ beat 126466 is edge 136198 tuser 1 tlast 0 data 3004021f,
   expected edge 136198 tuser 1 tlast 0 data 3000021f
   312 errors in all, the first 10 shown

The seed comes from a search in the copied model over seeds 1 to 20 at
offsets 0 and 4, each for 800 index cycles without status requests. At 1,500
LSB, 26 of the 40 runs locked with and without the fault, the mutant 7 to 36
cycle ends early. At 1,550 LSB the move was 5 to 19 cycle ends. Seed 12 at
offset 0 moves it by 31 and locks by cycle end 683, so the segment takes only
700 index cycles and the delay line's length.

The generator checks what the segment needs from the true design: lane 0 wins
from cycle 400, the lock follows the first positive coherence average 127
cycle ends later without a break, and a spread lowered by 2,000 in every full
window moves that average by at least 8 cycle ends (16 today). It does not
check the stale word, which only the mutant reads. A change to the eighth
segment moves that word, and a magnitude near the weak run's own partial sums
would let the mutant pass again.

CORDIC inputs above 2^21
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 26 sits in the ``~parity & in_d`` term of ``carry_save`` for
``y_counter_rows``. A 4:2 cell passes ``in_d`` on as its carry when the
parity of its four inputs is 0, so the mutant moves y by 2^22 whenever the
parity at bit 21 is 0 and the counter-clockwise result is taken. While bits 21
to 24 of all four operands are copies of their signs, that parity is 1. At the
load each of the four cases of flip and first direction gives 1, and in a
later step it is ``clockwise ^ counter``, which is 1. The fault therefore
needs an operand bit from 21 up that differs from its sign, and so a CORDIC
input rail of 2^21 or more. In a mutated copy of ``cpm_cordic`` in the unit
testbench, which is not kept, no vector of random angle below 2^21 failed,
and about 45% of those with a rail between 2^21 and 2^23 did.

Before the tones the largest CORDIC input rail over all twelve cases was
230,518 (2^17.81, in ``levels``). The signal itself stays near 2^18. Model
runs of 400 index cycles with the carrier on lane 1 and the timing aligned
gave at most 2^18.35, at 1,650, 1,760 and 1,870 LSB with the default
``SHIFT`` and at 2,047, 2,300 and 2,900 LSB (clipped at the rails) with the
default and five other ``SHIFT`` values. A constant-envelope tone does much
better, because all of its 16th power falls on one line. Each term of a
partial sum is linear in the mixer outputs, so it is largest with both at
their rails (-2,048 or 2,047). A rail of a partial sum then stays within
20,588 of zero and a rail of a window sum within 5,270,528 (2^22.33). In the
model a full-scale tone at exactly 1/256 cycle per sample, with ``SHIFT`` =
0x009F (the last squaring saturates) and ``KP_TIMING`` = 0, reached 5,267,200
on lane 1's line A rail and 5,370,495 (2^22.36) in magnitude. At the default
``SHIFT`` the same tone reaches 4,199,040.

``levels`` now ends with two full-scale tones of 3,600 samples at the default
``SHIFT``, at 1/256 and then -1/256 cycle per sample, each moved up by 1.3
lane steps. Their 16th power falls on line A and then on line B, 0.3 lane
steps above lane 2's center. The winner's window rails reach 2^21.75, and the
offset turns the window by 108 degrees on each line over the 311 cycle ends at
which a rail is at least 2^21. The turn matters because the parity at bit 21
depends on the other operand bits, that is on the angle. On rings of constant
magnitude from 2^21.3 to 2^22 the mutated copy passed no arc of more than 70
degrees.
The generator fails if either tone gives fewer than 250 such cycle ends or if
their angles span less than 90 degrees. It did fail on a tone of 1,650 LSB
(no such cycle end) and on a tone at lane 2's center (5 degrees). The
``levels`` run grows from 5,700 to 12,908 edges.

The mutant run fails from the first NCO beat whose phases use a changed y:

.. code-block:: text

   BENCH FAIL edge 6682: NCO beat 829 is edge 6682 data fcba7000, expected edge 6682 data faa0eb00 (5491 errors)

The case's line A vectors, replayed in the mutated copy, fail at 281 cycle
ends, from cycle end 829 on. At 271 of them the carry changes in the load
step (flip and iterations 0 and 1), where ``x_term_shifted`` is iteration 0's
word from ``in_y`` (or the flip's half-adder carry) shifted by one for
iteration 1, and y after iteration 0 is negative. The other 10 are in the
step of iterations 2 and 3, after y has grown past 2^21 at iteration 1. The
CORDIC unit bench (``make cordic-unit``) kills the mutant too. Its 40,836
vectors fail at 8,280 in the mutated copy and pass on the RTL.

The line B tone reaches the same bits of ``u_cordic_b``, where no mutant of
this draw lies. The mutated copy fails on 128 of that tone's line B vectors.
Gate-level simulation was not run on the longer ``levels`` case.

Remaining survivors
-------------------

We found no input that changes an output with 17, 22 or 95.

- 22, ``cpm_reduce`` line 70, ``difference < 0`` made ``< 1``. It only changes
  the order of max and min when ``|I| = |Q|``, and then both orders give the
  same magnitude. The same function cut to 10-bit inputs gives the same result
  under both compares for all 2^20 pairs. The prover did not decide it.
- 17, lane 1's ``u_oldest_magnitude_gate`` with its enable stuck at 1. The
  register then reloads on every edge from ``oldest_size``, which changes
  only at its own gate. Outside reset each load of ``oldest_size`` is
  followed one edge later by the normal load of ``oldest_magnitude``, so
  from the first such pair after a reset the extra loads write back the
  value that is already held. Before that pair the value can differ, but
  ``spread_old`` takes 0 until the window is full, 256 cycle ends later. A
  reset between the two loads opens both gates. We compared lane 1's
  ``spread_old`` and window spread at every spread load in ``config``,
  ``acquisition`` and ``reset_traffic`` in a bench run with a probe module
  added, which is not kept, and found no difference. This is an argument and a check on three cases, not a
  proof.
- 95, ``cpm_reduce`` line 424, ``counter[1]`` inverted at the input of the
  +1 adder. From 0 the count goes 0, 3, 2, 1, 4, 7, 6, 5, 8 and so on. It
  permutes the values within each aligned group of four but reaches every
  multiple of four at the same cycle end as the true count. It meets the
  rail two cycle ends early (252, 255, 255), still inside the top group.
  Only ``counter >= 16 LOCK_COUNT`` and ``counter[7:4]`` leave the block,
  and both are equal for every member of a group of four. The reset to 0
  does not depend on the counter. A loop over every run of 0 to 300
  counting cycle ends found the same lock and counter over 16 for all 16
  values of ``LOCK_COUNT``.

The two branches not covered are the saturations of the status magnitudes in
``cpm_tx_port`` (lines 135 and 136), which no window sum can reach (the
largest value is 24,577).
