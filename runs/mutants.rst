Mutants and coverage
====================

``signoff run signoff/cpm_sync.toml --only mutants -j 3`` on the RTL and
cases of commit 58d5d88 caught 28 of 30 mutants in the general draw and 19
of 20 in control logic (bars 85% and 70%), in 254 s. ``--only coverage -j 3``
on the same commit gave 100% of lines (1,040 of 1,040) and 99.48% of branches
(382 of 384). The twelve bench runs took 4.4 s of simulation together, against
the 40 s limit.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survivors
   * - general
     - 28 of 30
     - 19, 24
   * - control logic
     - 19 of 20
     - 95

Earlier runs gave 28 of 30 and 18 of 20 on commit 8d1541a, 28 of 30 and 19 of
20 on commit 46d19f9, and 29 of 30 on commit 2674aa2, before the reduction's
compare was rewritten. The RTL and bench have not changed since commit
8d1541a, so the draw is the same one. The draw follows the netlist, so changes
to the RTL move which mutants are drawn.

Survivors answered by better cases
----------------------------------

The first run, on commit 00d5878 with four lanes, left six survivors. Four
got better cases and are caught, and so is a later survivor:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - slip FIFO write pointer bit 3 stuck at 0 (``cpm_delay_line``, 100 in this draw)
     - ``slips``, which has 20 slips since reset
   * - snapshot lock-counter capture always enabled (``cpm_tx_port`` line 149, 93 in this draw)
     - ``acquisition``, in its eighth segment
   * - winner offset bit 3 stuck at 0 (``cpm_reduce`` line 249, 27 in this draw)
     - ``config``, whose written lane offsets have bit 3 set and each win
   * - a lane product bit stuck at 0 (``cpm_lane``, not in this draw)
     - ``reset_traffic``
   * - lane 0's oldest-word clock gate with its enable inverted (``cpm_lane`` line 552, 96 in this draw)
     - ``acquisition``, in its last segment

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

Remaining survivors
-------------------

We found no input that changes an output with 19, 24 or 95.

- 24, ``cpm_reduce`` line 70, ``difference < 0`` made ``< 1``. It only changes
  the order of max and min when ``|I| = |Q|``, and then both orders give the
  same magnitude. The same function cut to 10-bit inputs gives the same result
  under both compares for all 2^20 pairs. The prover did not decide it.
- 19, lane 1's ``u_oldest_magnitude_gate`` with its enable stuck at 1. The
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
- 95, ``cpm_reduce`` line 387, ``counter[1]`` inverted at the input of the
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
