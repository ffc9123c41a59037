Release 2.5 layout run
======================

Release 2.5 is the layout of 27a57e5, whose reduction holds a coherent
winner by twice its score before lock and gates the timing error on the last
held decision after a hold ends (``runs/timing_loop.rst``, section "Second
mend"). The pairwise winner compare grows from 27 to 28 bits, and the
reduction has three more flags. Constraints, floorplan and flow are those of
release 2.4.

How it ran
----------

``make final handoff`` from a clean clone of 27a57e5 with an empty build
folder, started at 16:34 on 28 Dec 2026, at the pinned thread counts (8, and
12 for the detailed router). Model and RTL runs of the same RTL shared the
machine during placement and routing, so the stage times are longer than
release 2.4's. The sign-off command and the stricter antenna check were
started by hand on the final database as soon as the GDS was written, beside
the hand-off views, to save time, so the run is not one ``make
signoff``. The function-level own scripts (``make acquisition``, ``make
lock-runs``, ``make lock-loss``, ``make timing-runs``, ``make timing-rtl``)
ran on the same RTL in another checkout before the layout finished
(``runs/timing_loop.rst``); the layout-level ones ran on this build.

.. list-table:: Stage times (UTC)
   :header-rows: 1

   * - stage
     - finished
   * - synthesis, floorplan
     - 16:35, 16:36
   * - placement
     - 16:46
   * - clock tree, with the SRAM diodes
     - 16:51
   * - global route
     - 16:56
   * - detailed route
     - 17:47
   * - ECO rounds 1, 2, 3
     - 18:14, 18:38, 18:53
   * - fix rounds 1, 2
     - 19:07, 19:25
   * - final, hand-off views
     - 19:26, 19:30

The floorplan check on the placed database reads a starting utilization of
47.47% (release 2.4: 47.41%). Global route had no overflow with the clock at
-1.204 ns (``FLW-0009``; release 2.4: -1.305 ns).

The rounds read, on the extraction of the previous result before their
repair and on estimates after it (setup, hold in ns)::

   round  before repair (extracted)   after repair (estimates)
   eco    -1.147, +0.017              -0.025, +0.051
   eco2   -0.970, +0.051              -0.061, +0.051
   eco3   -0.978, +0.051              -0.397, +0.051   (setup repair stopped with RSZ-0074 and ran again without rebuffering)
   fix    -0.420, +0.051              -0.092, +0.051
   fix2   -0.175, +0.051              -0.038, +0.051

Release 2.4's rounds had read -0.371, -0.277, -0.207, -0.211 and -0.049
before repair. From the third round on the worst endpoints are the lock
counter's flops (``u_reduce/counter[5]``, -0.98 ns before the third round,
-0.42 ns before the first fix round), and before the second fix round the
CORDIC's step counter and direction (``u_reduce/u_cordic_b/counter``,
-0.18 ns). The lock counter's next value waits for the decision, the
winner and held-state compares and the score and coherence tests of E28.
Each repair round closes the estimate to within tens of picoseconds, and the
next round's extraction reads it hundreds of picoseconds worse again.

The SRAM diodes: the clock tree stage placed 1,570 (1,282 SRAM input pins,
288 gates behind SRAM outputs). After every legalisation 8 of them had no
diode of their own within 60 um, and each ECO and fix round added 8 more
that legalisation again placed out of reach (23 in the first round, 1,764
antenna cells in the final database against 1,691 in release 2.4).
``macro_diodes`` reports this count but does not stop the stage.

Sign-off
--------

The sign-off command on the final database fails setup at the slow corner
(``signoff run signoff/cpm_sync.toml -j 8 --record``, started at 19:27)::

   PASS  bench        15 of 15 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 119 s
   FAIL  slack        29 of 30 items passed, 181 s
           fail setup/func/slow_1p08V_125C: -0.09763 ns (at least 0),
           u_reduce/select_b_i[23]$_DFF_P_/Q to u_reduce/u_cordic_b/counter$_DFF_P_/D;
           2 of 14066 endpoints miss, by 0.158 ns in all
   PASS  lvs          11 of 11 items passed, 839 s
   PASS  rtl          7 of 7 items passed, 853 s
           note: not a full proof: 8 of 21974 compare points rest on 20000 random
           cycles (u_reduce.g_compare[0].g_other[1].g_higher.fourth_carry, ...)

   PASS  drc          3 of 3 items passed, 2539 s
   figures: synth_cells=97888 cell_area_um2=1.404e+06 wire_length_um=3.7821e+06 power_mw=110.51
            setup_slack_ns=-0.09763 hold_slack_ns=0.050644
   SIGNOFF FAIL cpm_sync (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, placement, structure, antenna, coverage, crossings,
parasitics, electrical, corners, grid, constrained, exceptions, clocks, sdc,
macros and power passed as well. The figures that the command wrote with
``--record`` into ``runs/signoff.csv`` of the release clone were not
committed, so that file keeps release 2.4's, the last signed-off run. Worst slack per mode and corner (ns), from
the command's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow / typical / fast
     - -0.098 / +1.307 / +1.641
     - +0.246 / +0.124 / +0.051
   * - shift, slow / typical / fast
     - +16.288 / +17.693 / +18.510
     - +0.246 / +0.124 / +0.051

The missing path runs from the winner's selected window sum to the CORDIC's
step counter of ``u_cordic_b``, the second of the two endpoints that the
second fix round left short on its estimates. The equivalence item proves the
final netlist against the RTL apart from 8 compare points, one of them a
carry of the widened winner compare, which rest on random simulation.

Gate-level simulation (24 of 24), routing (6 of 6), mutants (2 of 2, mutant
17 survives in the general draw as before), IR (2 of 2) and DRC (3 of 3, no
metal fill) passed later in the same run.

The project's own layout checks on this build:

- Stricter antenna check of the final GDS (``make antenna-strict``, beside
  the sign-off command): ANTENNA PASS, 0 markers on 31 rules, so the 8 pins
  and gates without a diode within 60 um carry no marker.
- Scan shift passes (8 chains of 855 or 856 flops, 3,488 shift cycles,
  ``scripts/scan_shift.sh``), and the four-state reset check passes after
  4,000 cycles (``scripts/reset_xcheck.sh``).
- Network wiring ratio (``scripts/wiring_ratio.sh``): 3,675 of 21,780 nets
  over 1.3 against the Steiner tree at placement, worst 64.2 on a clock gate's
  enable; of the 2,225 nets of 100 um or more, 18 are over, worst 1.804
  (release 2.4: 3,611 of 21,522, 33 of 2,251). The layout picture is ``runs/release_2_5_layout.png``
(``scripts/gds_picture.py`` on ``fix2/6_final.gds``).

The clock reports and the hand-off check were not run on this build, so
their results are not recorded.

What is next
------------

Release 2.5 is not signed off, and release 2.4 stays the last signed-off
layout. Setup at the slow corner misses by 98 ps on two CORDIC endpoints of
``u_cordic_b``, after rounds whose extraction read the lock counter of the
reduction up to 0.98 ns short. The counter's path and the CORDIC's step
inputs need a look at the RTL level or a further fix round on the routed
database, and the macro diode placement needs room for its last 8 diodes.
