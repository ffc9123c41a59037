Mutants and coverage
====================

``signoff run signoff/cpm_sync.toml --only mutants,coverage -j 3`` on the RTL
and cases of commit 46d19f9 caught 28 of 30 mutants in the general draw and 19
of 20 in control logic (bars 85% and 70%). Line coverage was 100% and branch
coverage 99.39%. On commit 2674aa2, before the reduction's compare was
rewritten, the general draw had caught 29 of 30; the draw follows the netlist,
so the rewrite changed which mutants were drawn.

The first run, on commit 00d5878 with four lanes, left six survivors. Four
got better cases and are now caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - now caught by
   * - slip FIFO write pointer bit 3 stuck at 0 (``cpm_delay_line``)
     - ``slips``, which now has 20 slips since reset
   * - snapshot lock-counter capture always enabled (``cpm_tx_port``)
     - ``status``, whose first reply is held by ``det_tready`` past the next
       cycle end while the lock counter still counts
   * - winner offset bit 3 stuck at 0 (``cpm_reduce``)
     - ``config``, whose written lane offsets have bit 3 set and each win
   * - a lane product bit stuck at 0 (``cpm_lane``)
     - ``reset_traffic``

Three survivors remain, and we found no input that changes an output with
any of them:

- ``cpm_reduce`` line 69, ``difference < 0`` made ``< 1``. It only changes the
  order of max and min when ``|I| = |Q|``, and then both orders give the same
  magnitude. The prover did not finish on the 25-bit adders.
- The oldest-word clock gate of lane 0 with its enable inverted. The SRAM's
  output changes only on a read, so the register still takes the right word,
  one edge late, at least seven edges before the window update uses it. The
  SRAM in the path keeps the prover from showing this.
- ``cpm_lane`` line 299, bit 6 of ``mix_round_i`` inverted at the input of
  the compare ``mix_round_i < -2048``. The compare only reads whether the
  13-bit value lies in [-4096, -2049], and every value in that range and
  outside it keeps its side when bit 6 flips. A loop over all 8,192 inputs
  found no input whose result changes.

The two branches not covered are the saturations of the status magnitudes in
``cpm_tx_port``, which no window sum can reach (the largest value is 24,577).
