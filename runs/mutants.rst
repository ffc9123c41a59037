Mutants and coverage
====================

``signoff run signoff/cpm_sync.toml --only mutants -j 3`` on the RTL and
cases of commit 8d1541a caught 28 of 30 mutants in the general draw and 18
of 20 in control logic (bars 85% and 70%), in 306 s. ``--only coverage -j 3``
on the same commit gave 100% of lines (1,040 of 1,040) and 99.48% of branches
(382 of 384). The twelve bench runs took 3.2 s of simulation together, against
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
     - 18 of 20
     - 95, 96

Earlier runs gave 28 of 30 and 19 of 20 on commit 46d19f9, and 29 of 30 on
commit 2674aa2, before the reduction's compare was rewritten. The draw
follows the netlist, so changes to the RTL move which mutants are drawn.

Survivors answered by better cases
----------------------------------

The first run, on commit 00d5878 with four lanes, left six survivors. Four
got better cases and are caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - slip FIFO write pointer bit 3 stuck at 0 (``cpm_delay_line``, 100 in this draw)
     - ``slips``, which has 20 slips since reset
   * - snapshot lock-counter capture always enabled (``cpm_tx_port`` line 149, 93 in this draw)
     - ``acquisition``, in its last segment
   * - winner offset bit 3 stuck at 0 (``cpm_reduce`` line 249, 27 in this draw)
     - ``config``, whose written lane offsets have bit 3 set and each win
   * - a lane product bit stuck at 0 (``cpm_lane``, not in this draw)
     - ``reset_traffic``

The snapshot mutant was caught by ``status`` until the lock rule changed.
Its first reply is held back by ``det_tready`` past the next cycle end, but
the counter now counts only after the windows are full and the coherence
average is positive, so it stays at 0 in that case. The last segment of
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

Remaining survivors
-------------------

We found no input that changes an output with 19, 24 or 95. Mutant 96 does
change an internal value, and a case that carries it to an output is still
missing.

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
- 96, lane 0's oldest-word clock gate (``cpm_lane`` line 552) with its enable
  inverted. The register takes the word one edge late, which the window sums
  still allow, because they use it at the next cycle end. The window spread
  does not allow it. ``oldest_size`` loads two edges after the read and
  then still sees the previous read's word, so lane 0's spread subtracts the
  oldest word of the cycle end before. In a bench run with a probe module
  added, lane 0's spread in ``config`` differed by up to 21,244 (1.7%) from the first full
  window on. The spread only reaches an output through the sign of the
  coherence average while lane 0 wins, and no case carries the difference
  that far. With the fault copied into the model (and 0
  for the first stale word, where the RTL takes whatever address 255 held),
  the sign differs at one to five cycle ends in each of five center runs on
  lane 0, and the counter over 16 then differs at some cycle ends. A lane 0
  version of the last ``acquisition`` segment (seed 17, reply at its counter
  step) still passed with the mutant in the RTL, so the reply must be placed
  where the RTL's sign moves.

The two branches not covered are the saturations of the status magnitudes in
``cpm_tx_port`` (lines 135 and 136), which no window sum can reach (the
largest value is 24,577).
