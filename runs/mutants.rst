Mutants and coverage
====================

``signoff run signoff/cpm_sync.toml --only mutants,coverage -j 4`` on the RTL
and cases of commit 2674aa2 caught 29 of 30 mutants in the general draw and 19
of 20 in control logic (bars 85% and 70%). Line coverage was 100% and branch
coverage 99.39%.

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

Two survivors remain, and we found no input that changes an output with
either of them:

- ``cpm_reduce`` line 69, ``difference < 0`` made ``< 1``. It only changes the
  order of max and min when ``|I| = |Q|``, and then both orders give the same
  magnitude. The prover did not finish on the 25-bit adders.
- The oldest-word clock gate of lane 0 with its enable inverted. The SRAM's
  output changes only on a read, so the register still takes the right word,
  one edge late, at least seven edges before the window update uses it. The
  SRAM in the path keeps the prover from showing this.

The two branches not covered are the saturations of the status magnitudes in
``cpm_tx_port``, which no window sum can reach (the largest value is 24,577).
