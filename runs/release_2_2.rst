Release 2.2 layout run
======================

Release 2.2 lays out the held lock (``runs/lock_hold.rst``, RTL of 058fbfa)
with the flow of release 2.1, a lower drive-buffer threshold in the fix stage
and a second fix round. The RTL change adds five registers and their
next-state logic to ``cpm_reduce``, and nothing else changes at the ports but
the lock bit, the lock counter and the lock rule. The first sign-off of the
layout missed setup by 0.057 ns, and the layout with the second fix round
(``fix2``) signed off with SIGNOFF PASS.

How it ran
----------

``make final handoff`` started from a clean clone of f4206eb with an empty
build folder at 07:06:50 and ran synthesis through the third ECO round. After
reading the paths that the second round left, the fix stage's drive-buffer
threshold was lowered from 0.05 to 0.02 pF (4481f9c, below). The running make
had read the old setting, so it was stopped as the fix stage began and started
again in the same folder, which kept every stage to the third round by its
content key (``stage eco3: inputs unchanged (84628d16b781), kept``) and ran
the fix stage with the new setting. ``make signoff`` at a7c1a72 then kept every
stage and ran the sign-off command, the own scripts and the hand-off check.
Between f4206eb and a7c1a72 no RTL, constraint or stage input before the fix
stage changed. That sign-off failed on setup (below).

``make signoff`` at a9ccd63 then ran in the same folder from 12:12:58 the next
session. a9ccd63 adds the stage ``fix2`` and names the fix stage's new cells
after the variant, which changed ``flow/eco_fix.tcl`` and so ran the first fix
round again: its result has the same checksum as before (``cf33c68c``), so
the names of that round stayed as they were. The pending row of the setup miss
was removed at 0ec2d71 before the sign-off command started, and the rest of
the run is at that commit. Between f4206eb and 0ec2d71 no RTL, constraint or
stage input before the fix stage changed. Neither run is one uninterrupted
``make signoff`` from a clean checkout.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - finished (UTC)
     - minutes
   * - synthesis (started 07:06:50)
     - 07:09:22
     - 2.5
   * - floorplan, power grid, scan
     - 07:09:38
     - 0.3
   * - placement
     - 07:23:53
     - 14.3
   * - clock tree
     - 07:28:27
     - 4.6
   * - global route
     - 07:33:14
     - 4.8
   * - detailed route
     - 08:18:35
     - 45.4
   * - ECO round 1
     - 08:45:08
     - 26.5
   * - ECO round 2
     - 09:09:17
     - 24.2
   * - ECO round 3
     - 09:37:25
     - 28.1
   * - fix stage (started 09:37:35)
     - 10:05:20
     - 27.8
   * - final reports and GDS
     - 10:11:58
     - 6.6
   * - fix stage again, a9ccd63 (started 12:12:58)
     - 12:47:41
     - 34.7
   * - second fix round ``fix2``
     - 13:04:17
     - 16.5
   * - final reports and GDS
     - 13:12:10
     - 7.9
   * - hand-off views
     - 13:16:27
     - 4.3
   * - sign-off command
     - 14:05:23
     - 48.9

Placement took longer than on release 2.1 (9.5 minutes) because model and
bench runs shared the machine during it.

Placement and global route
--------------------------

The floorplan check of ``make ci`` on this RTL passes with 47.33% starting
utilization (983 tie cells) and 8 chains of 863 or 864 flip-flops (6,905 scan
flops). Placement repair ended at -0.155 ns (-0.310 ns after the chained
buffers were removed), against -0.052 and -0.092 ns on release 2.1, and global
route had no overflow with the clock at -1.516 ns (``FLW-0009``; -1.110 ns on
release 2.1). The worst endpoints at global route (``make slack-grt``) were
the rails of ``u_cordic_b``, from -1.52 ns, then ``u_delay_line/held_lock``
and ``out_data[26]`` at -1.18 and -1.16 ns.

ECO rounds
----------

::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -1.377, hold -0.010   setup -0.313, hold +0.050   133 new cells, 127 resized, 202 chained buffers out
   eco2   setup -0.616, hold +0.050   setup -0.332, hold +0.050    19 new cells,  21 resized, 139 chained buffers out
   eco3   setup -0.600, hold +0.050   setup -0.333, hold +0.051     7 new cells,  10 resized, 188 chained buffers out
   fix    setup -0.598, hold +0.052   setup +0.024, hold +0.051
   fix2   setup -0.057, hold +0.040   setup +0.101, hold +0.052

The first round mended the delay line's ``held_lock`` path (-1.38 ns). Every
later round started with the CORDIC step paths from
``u_reduce/select_b_clockwise`` into the rails of ``u_cordic_b``, which the
rounds' placement estimates read 0.3 ns better than the extraction. Along the
worst of them, at the start of the third round::

   cap (pF)  slew   delay   arrival
   0.022     0.346  0.352   4.008 v u_reduce/u_cordic_b/_3484_/Y (sg13g2_nand3_1)
   0.024     0.179  0.238   5.891 ^ u_reduce/u_cordic_b/_4679_/Y (sg13g2_nand3_1)
   0.030     0.426  0.447   7.075 v u_reduce/u_cordic_b/_5544_/Y (sg13g2_nand3_1)
                           -0.616   slack (VIOLATED)   x_rail[22], second round

``nand3_1`` has no larger size in the kit, so sizing can't help, and these
loads lie under the 0.05 pF at which the fix stage's drive-buffer rule set in.

Fix stage
---------

The drive-buffer threshold is 0.02 pF from 4481f9c. On the second round's
result, in a scratch folder at 4 threads, the fix stage read -0.164 ns with
0.05 pF and -0.009 ns with 0.02 pF on its own timing. The first fix round on
the third round's result reads::

   ECO fix: 3 buffers put at SRAM outputs near their load limit
   ECO fix: 55 buffers put after weak drivers of long wires
   ECO fix: 1 clock drivers split
   ECO fix: 1 data buffers split
   ECO fix: sizing pass 1, 40 endpoints short of 0.1 ns, worst -0.480 -> -0.296, 31 of 183 cells made larger
   ECO fix: 41 cells made larger on short setup paths
   ECO fix: 29 registers short of setup given a later clock, 55 buffers
   ECO fix: u_reduce/select_b_clockwise$_DFF_P_ launches short paths; its clock pin moves to clknet_4_4_0_u_reduce\/select_clk, 0.108 ns earlier, worst -0.003 -> 0.010
   ECO fix: 1 drivers over their capacitance limit made larger

The stage's own timing reads the new buffers' nets on placement estimates.
It read the result at +0.024 ns, and sign-off's extraction at -0.057 ns.

The worst path of that result, as sign-off read it::

   cap (fF)  slew   delay   arrival
                            2.0082 ^ u_reduce/select_b_i[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   47.59     0.636  0.537   4.0827 ^ u_reduce/u_cordic_b/_4517_/Y (sg13g2_xnor2_1)
   12.99     0.062  0.312   4.3945 ^ u_reduce/u_cordic_b/place23526/X (sg13g2_buf_8)
                            8.6638 v u_reduce/u_cordic_b/clockwise$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.0566   slack (VIOLATED)

``_4517_`` drives 48 fF but was not on a path short of the margin when the
stage's weak-driver rule looked. A second pass of that rule after the clock
edits, tried on the third round's result in a scratch folder at 6 threads,
buffered ``_4517_`` and read +0.046 ns on its own timing but -0.078 ns on the
extraction of its routed result, so the stage's estimates of its own nets, not
one cell, had to be mended.

Second fix round
----------------

From a9ccd63 the fix stage runs twice, as the ECO rounds do: ``fix2`` extracts
the first round's routed result and makes the same edits on it. Its own
extraction read the first round's result exactly as sign-off had (setup
-0.057 ns on ``clockwise``, hold +0.040 ns), and it reads::

   ECO fix: 0 buffers put at SRAM outputs near their load limit
   ECO fix: 9 buffers put after weak drivers of long wires
   ECO fix: sizing pass 1, 30 endpoints short of 0.1 ns, worst -0.170 -> -0.059, 12 of 134 cells made larger
   ECO fix: 14 cells made larger on short setup paths
   ECO fix: 19 registers short of setup given a later clock, 20 buffers
   ECO fix: 0 registers launching short paths given an earlier clock
   ECO cells: 30 new, 12 resized, 0 moved, 0 removed
   ECO nets: 77 with changed pins or moved cells, 47 wires destroyed

with one hold buffer, no antenna repair round, and +0.101 ns of setup and
+0.052 ns of hold on its own timing. One of the nine buffers follows
``_4517_``. The weak-driver buffers first read the worst path at -0.170 ns on
placement estimates, and sizing and the later clocks then took it to
+0.101 ns. Sign-off read +0.090 ns, 0.011 ns below the stage's figure. The
later clocks of both rounds make the slow corner's latest register arrival
2.685 ns (``u_cordic_b/x_rail[19]``), against a mean of 2.067 ns.

Sign-off
--------

``signoff run signoff/cpm_sync.toml -j 8 --record`` inside ``make signoff``
at 0ec2d71::

   PASS  slack        30 of 30 items passed, 203 s
   PASS  drc          3 of 3 items passed, 2930 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30 synth_cells=96865 die_area_um2=3.521e+06 core_area_um2=3.4385e+06 cell_area_um2=1.3856e+06 wire_length_um=3.6982e+06 power_mw=110.16 period_ns=7.142 setup_slack_ns=0.090194 hold_slack_ns=0.049601 timed_endpoints=28518 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.090 ns at the slow corner (``u_reduce/select_b_i[23]`` to
``u_cordic_b/y_rail[20]``), +1.407 ns typical and +1.726 ns fast; shift
+16.296 ns at the slow corner; hold +0.218, +0.117 and +0.050 ns at the slow,
typical and fast corners. DRC 0 markers, LVS (269,111 instances, 104,728
nets), routing and antenna pass; IR 1.71 mV (0.143%) on VDD and 2.26 mV
(0.188%) on VSS; 110.2 mW on the workload; 96,865 synthesized cells, 6,905
registers and 6,910 clock pins; port registers' skew 0.166 ns at the slow
corner; clock slew 95.6 ps; mutants 28 of 30 and 20 of 20; coverage 100% and
99.47%; the final netlist against the RTL with 7 of 22,157 compare points on
64 random runs of 20,000 cycles and every other proved. The record is committed in ``runs/signoff.csv`` (3db2141).

The first sign-off of this layout (a7c1a72, before the second fix round) gave
the same figures within a few ps except::

   FAIL  slack        29 of 30 items passed, 224 s
           fail setup/func/slow_1p08V_125C: -0.056604 ns (at least 0), u_reduce/select_b_i[23]$_DFF_P_/Q to u_reduce/u_cordic_b/clockwise$_DFF_P_/D; 2 of 14182 endpoints miss, by 0.07021 ns in all
   SIGNOFF FAIL cpm_sync (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

with hold +0.040 ns at the fast corner.

Own scripts and hand-off
------------------------

In the same ``make signoff`` at 0ec2d71: scan shift PASS (chains 0 to 6 of
863 flops and chain 7 of 864, 3,520 shift cycles), four-state reset PASS
(4,000 cycles), wiring ratio FAIL (3,477 of 20,685 over, worst 72.990 on
``u_reduce/u_magnitude_gate.enable``; 20 of the 2,101 nets of 100 um or more,
worst 3.469; on the database's own pins 1,151 of 20,853), acquisition FAIL (23
of 320), lock runs FAIL (238 of 244), clock report complete::

   corner  group             sinks      min      max     mean     skew  from_mean
   slow    all registers      6910    1.804    2.685    2.067    0.881      0.618
   slow    port registers      115    1.927    2.232    2.091    0.305      0.164
   fast    all registers      6910    0.831    1.212    0.952    0.381      0.260
   fast    port registers      115    0.892    1.048    0.966    0.156      0.082

The hand-off check passed every item: outline, pins, supply, cells, antenna,
Liberty at both corners (151 arcs, worst +0.001 ns against flat timing) and
the four SDCs (283 port paths per file within 0.0001 ns of sign-off).
``make signoff`` exited 2, on the three own scripts that miss.

After ``make signoff``, on the same build: ``make handoff-check-fails``
passed, each of its four faults failing the check; ``make antenna-strict``
gave the same 8 markers as on the first run's GDS (``runs/antenna.rst``); and
``signoff run signoff/cpm_sync.toml -j 8 --release`` at 3db2141, with the
record committed, passed the release bars in 26 minutes::

   PASS  drc          3 of 3 items passed, 1151 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpm_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make wiring-causes`` at 3e98db3 classified the 3,477 nets over the wiring
ratio (``runs/wiring_ratio.rst``).

Checksums
---------

``make checksums`` on this build::

   synth  5f97056e6bd4d52c7531b3be1eaca0961ce027b34b0ca0dc590ab5bbcb31af34  results/ihp-sg13g2/cpm_sync/base/1_synth.odb
   floorplan  ff2c65d764a94f7f3c4d54cf915e194964d76a9c07ad4318f317eabb8ec5efe9  results/ihp-sg13g2/cpm_sync/base/2_floorplan.odb
   place  ae9740244046850e32752c737b1c69e622c344f16e0028768b7972d7c2662275  results/ihp-sg13g2/cpm_sync/base/3_place.odb
   cts  54731c84562147191cb21b5584e0fbaf5562ae5e0eb5923a262709d858d35b0f  results/ihp-sg13g2/cpm_sync/base/4_cts.odb
   grt  ff312f39196febfb41c736b3196dec9dbb9b75711a14e31ccd8e2752f34651b7  results/ihp-sg13g2/cpm_sync/base/5_1_grt.odb
   route  a9cd69270f088151f944ba370619272277584c20e42f8bf82ea0390cdf9d5e2c  results/ihp-sg13g2/cpm_sync/base/5_route.odb
   eco  3f194bc7a644cc27821beb2b5011c4040559de3b81ce595e01a274edc20d2ffe  results/ihp-sg13g2/cpm_sync/eco/5_route.odb
   eco2  6969468a52016af33bc1012d10eb01f4904243cd24e0e791a4bb2a7e10048a03  results/ihp-sg13g2/cpm_sync/eco2/5_route.odb
   eco3  240c617be65f87c0ab418dc91a08c16bdd9649211764311950c23ce4d6efc6cb  results/ihp-sg13g2/cpm_sync/eco3/5_route.odb
   fix  cf33c68c0d0d29ccd41fccff53a049aec5467490d45d8b07c8f261acc0383fde  results/ihp-sg13g2/cpm_sync/fix/5_route.odb
   fix2  938e51ebbb2f0930f8e80446619e95c644bd4319d1fca5c06a8dc1427d6e1b0f  results/ihp-sg13g2/cpm_sync/fix2/5_route.odb
   final  938e51ebbb2f0930f8e80446619e95c644bd4319d1fca5c06a8dc1427d6e1b0f  results/ihp-sg13g2/cpm_sync/fix2/6_final.odb
   final  d23b3ba42505b4b97f7ffece180d5d076a36e73c3a200c9afacf351fef6ddd60  results/ihp-sg13g2/cpm_sync/fix2/6_final.gds

The first run's final GDS was ``97a29b44...`` (``fix/6_final.gds``).

``make final`` from a clean clone of 5a06d2e with an empty build folder,
started at 15:27 on the same machine, gave the same stage keys and the same
checksums for synthesis, floorplan, placement, clock tree, detailed route and
the first ECO round (``3f194bc7...``, at 17:20). Its global route database
differs from this build's in 683 bytes, while the stage's log (timing,
overflow, repairs), its guides and its SDC are the same, and the routed
database that follows is equal again. The rebuild was stopped at 17:47 in the
second ECO round, for time, so the later stages were not compared. The
rebuild of release 2.1's design at 2e2206e on this machine, started the
same morning as the first run from a clean clone and stopped in detailed
routing for it, gave release 2.1's checksums for synthesis, floorplan and
placement.

Clean rebuild at 3bedf42
------------------------

``make signoff`` ran once more from a clean clone of 3bedf42 with an empty
build folder, started at 19:20 on 26 Dec 2026 on the same machine. Between
0ec2d71 and 3bedf42 the RTL, constraints, flow and sign-off configuration did
not change; the testbench gained the signal-loss checks, ``make lock-runs``
its stricter criteria and ``make signoff`` the script ``make lock-loss``. The
rebuild gave this build's checksum for every stage output above except the
global route database (``b90b0b53...``, which differed in the earlier rebuild
too) and the GDS: synthesis at 19:23, placement at 19:42, detailed route at
20:45, the first ECO round at 21:19 and the third at 22:15, ``fix``
(``cf33c68c...``) at 22:46 and ``fix2`` with the final database
(``938e51eb...``) at 23:05, and the GDS at 23:14. The final GDS (``38dc9a9e...``) has the same size
as this build's, and ``runs/rebuild/gds_without_dates.py``, which hashes a GDS
with the dates of its 270 library and structure headers zeroed, gives both the
same digest (``367c50d8...``); a copy with one coordinate bit flipped gives
another. So the clean rebuild reproduces the signed-off layout exactly.

The rebuild's ``signoff run`` (started at 23:20) had passed 27 checks, none
failed, when the session that ran it ended, among them lvs, routing, gatesim,
slack, corners, power, ir, rtl and mutants (``build/signoff/cpm_sync.log`` of the rebuild,
last written at 23:53); drc was still running and was ended with the session,
and the own scripts and the hand-off check never started. So the rebuild is
not a completed ``make signoff``, and its sign-off result is not recorded.
