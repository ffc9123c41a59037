Release run
===========

Clean run of the release commit
-------------------------------

``make signoff`` once, uninterrupted, from a clean clone of the tag ``v1.0``
(commit 4a24861; its design files are those of 5c2d944) with an empty build
folder, on this machine (``ROUTE_THREADS`` 12, ``SIGNOFF_THREADS`` 8), started
09:18:07 and ended 12:33:41: **3 h 15 min 34 s**. Every stage ran; none was
kept. Its record is ``runs/signoff.csv``.

.. list-table:: Stages, wall time (stage stamps and the run's log)
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synthesis
     - 09:20:10
     - 2 min 03 s
   * - floorplan, grid, ties
     - 09:20:26
     - 16 s
   * - placement, scan, port buffers, repair
     - 09:27:16
     - 6 min 50 s
   * - clock tree and repair
     - 09:28:42
     - 1 min 26 s
   * - global route and antenna repair
     - 09:32:42
     - 4 min 00 s
   * - detailed route (12 threads), antenna rounds
     - 10:20:36
     - 47 min 54 s
   * - ECO round 1
     - 10:46:35
     - 25 min 59 s
   * - ECO round 2 (setup repair stopped with RSZ-0074, ran again without rebuffering)
     - 11:03:06
     - 16 min 31 s
   * - ECO round 3 (the same)
     - 11:18:25
     - 15 min 19 s
   * - fix stage
     - 11:32:48
     - 14 min 23 s
   * - final stage
     - 11:39:03
     - 6 min 15 s
   * - hand-off views
     - 11:41:03
     - about 2 min
   * - ``signoff run`` (8 jobs; drc 2,622 s of it)
     - 12:24:47
     - about 43 min 44 s
   * - own scripts and hand-off check
     - 12:33:41
     - 8 min 54 s

Result (``build/signoff/cpm_sync.log`` of the run)::

   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=106.38 period_ns=7.142 setup_slack_ns=0.007792 hold_slack_ns=0.02757 timed_endpoints=26722 ...

Setup func slow / typical / fast +0.008 / +1.262 / +1.633 ns, shift +16.338 /
+17.717 / +18.483 ns; hold +0.203 / +0.108 / +0.028 ns in both modes; DRC 0
markers on 862 rules; IR 1.84 mV (0.153%) VDD, 2.48 mV (0.207%) VSS; port skew
0.237 ns (slow), clock slew 86 ps; 106.4 mW. ``make`` ended with status 2 on
the own scripts' listed misses, each the figure of the three-part run below:
acquisition 19 of 320, wiring ratio 1,314 nets over 1.3 (worst short 3.729,
15 of 1,997 long nets over, worst 4.364), hand-off check Liberty slow corner
3 of 151 arcs 21 ps (fast 7 ps); scan shift, reset and clock report pass.

Synthesis, placement and detailed route gave files identical to the
three-part run (same checksums). The ECO rounds did not repeat bit for bit: on
the same input database, ECO round 1 made the same repair and its detailed
route ended with other wires (637 against 639 violations in its first
iteration, both 0 at the end), so the fix stage buffered the same seven SRAM
outputs in another order. Every sign-off figure above equals the three-part
run's to the digits given; setup at the slow corner read +0.007792 against
+0.007819 ns. ``signoff run --release`` was not repeated on this build; it
passed on the three-part run's build (below).

Three-part run
--------------

The run that release 1.0 rests on: ``make signoff`` from a clean clone, with an
empty build folder, on this machine (15 cores, 48 GiB; ``ROUTE_THREADS`` 12,
other stages 8 threads, ``SIGNOFF_THREADS=12``). Beside it, one detailed route
of the wiring experiment ran at low priority on 3 threads
(``runs/wiring_ratio.rst``) until 07:00.

It ran in three parts in the same checkout and build folder, each from the
commit named, because two stages stopped and one sign-off item needed a new
stage:

1. Commit 044407d, from the empty build folder, 04:07:32: synthesis to detailed
   route and the first ECO round, then the second ECO round stopped in its
   setup repair with RSZ-0074 at 05:33 (``[ERROR RSZ-0074] Failed to build
   tree from global routes for pin 'u_reduce/u_cordic_a/_1819_/Y' and net
   'u_reduce/u_cordic_a/_1027_'``).
2. Commit c36f387 (a round whose setup repair stops so runs again without
   rebuffering), 05:47:28: the stages up to the detailed route kept by their
   content keys, then all three ECO rounds, the final stage, the hand-off views
   and ``signoff run`` on ``eco3/6_final.odb``: SIGNOFF FAIL on electrical and
   clocks (three items, below); the own scripts were not run.
3. Commit 5c2d944 (the fix stage), 07:18 (after a first start at 2e9421d stopped with EST-0104 at 07:16): the ECO rounds kept,
   then the fix stage, the final stage and ``make signoff`` on
   ``fix/6_final.odb``.

A stage's key is the content of its inputs and of the stages before it, so the
kept stages are the ones that a single run from the last commit would build
from the same files; their outputs were not built again. Every stage from the
first ECO round on ran in part 2 or 3.

.. list-table:: Stages, wall time (the run's own logs and file times)
   :header-rows: 1

   * - stage
     - part, commit
     - start
     - wall time
   * - synthesis
     - 1, 044407d
     - 04:07:32
     - 2 min 01 s
   * - floorplan, grid, ties
     - 1
     - 04:09:33
     - 15 s
   * - placement, scan, port buffers, repair
     - 1
     - 04:09:48
     - 7 min 17 s
   * - clock tree and repair
     - 1
     - 04:17:05
     - 1 min 38 s
   * - global route and antenna repair
     - 1
     - 04:18:43
     - 4 min 42 s
   * - detailed route (12 threads), two antenna rounds
     - 1
     - 04:23:25
     - 43 min 54 s
   * - ECO round 1 (first run, identical result in part 2)
     - 1
     - 05:07:19
     - about 22 min
   * - ECO round 2, stopped with RSZ-0074
     - 1
     - about 05:30
     - about 3 min
   * - ECO round 1
     - 2, c36f387
     - 05:47:28
     - 26 min 31 s
   * - ECO round 2 (setup repair stopped with RSZ-0074 after 1.5 min, ran again without rebuffering)
     - 2
     - 06:14:00
     - 16 min 05 s
   * - ECO round 3 (the same)
     - 2
     - 06:30:05
     - 15 min 37 s
   * - final stage (fill check, reports, GDS) on eco3
     - 2
     - 06:45:42
     - 6 min 42 s
   * - hand-off views
     - 2
     - 06:52:24
     - 1 min 51 s
   * - ``signoff run`` on eco3, SIGNOFF FAIL (electrical, clocks)
     - 2
     - 06:54:15
     - about 39 min
   * - fix stage, first start, stopped with EST-0104
     - 3, 2e9421d
     - 07:15:00
     - 1 min 30 s
   * - fix stage
     - 3, 5c2d944
     - 07:18:20
     - 15 min 15 s
   * - final stage on fix
     - 3
     - 07:33:35
     - 6 min 40 s
   * - ``make signoff``: hand-off views
     - 3
     - 07:40:19
     - 1 min 44 s
   * - ``make signoff``: ``signoff run`` (12 jobs)
     - 3
     - 07:42:03
     - 37 min 22 s
   * - ``make signoff``: own scripts and hand-off check
     - 3
     - 08:19:25
     - 9 min 16 s

The stages that make up the final result, taken end to end (synthesis to
detailed route 59 min 47 s, ECO rounds 58 min 13 s, fix and final stages
21 min 55 s, ``make signoff`` of part 3 48 min 22 s), come to 3 h 08 min of
wall time. The whole session from the clean start to the end of part 3,
with the stopped stages, the eco3 sign-off run and the time spent between
parts, took 4 h 21 min (04:07:32 to 08:28:41).

Flow results
------------

- Synthesis: 96,778 cells (sign-off's count), registers named per word of each
  register array (e13fe23).
- Placement: 115 port buffers moved next to their pins (farthest 1,010 um),
  placement utilization 45.96%; setup +0.121 ns on placement estimates.
- Clock tree: 334 SRAM input pins got a delay cell of their own
  (``flow/sram_hold.tcl``), then 371 hold buffers; setup -1.141 ns before
  repair (a clock gate's enable) and +0.042 ns after, hold +0.081 ns
  (estimates).
- Global route: no overflow (Metal2 45.5%, Metal3 45.7%, Metal4 10.0%,
  Metal5 8.6%), 62 antenna violations repaired.
- Detailed route: 0 violations after 4 iterations (18,621 in the first),
  two antenna rounds.

ECO rounds, each on its own extraction with sign-off's rules, which read
exactly sign-off's figure on the third pass::

   round  before repair           after repair            cells
   eco    setup -0.718 (TNS -8.48), hold -0.037   setup +0.056, hold +0.050   65 new, 32 resized; 45 chained buffers out
   eco2   setup -0.212 (TNS -0.41), hold +0.028   setup +0.006, hold +0.051   3 new, 35 resized (no rebuffering)
   eco3   setup +0.008,             hold +0.028   setup +0.008, hold +0.051   0 new, 7 resized (no rebuffering)

In ``eco2`` and ``eco3`` the setup repair stopped with RSZ-0074 within two
minutes, and the session ran again with ``ECO_SETUP_SKIP_BUFFERING=1``; the
stopped sessions' logs are kept as ``5_5_eco_stopped.log``.

``signoff run`` on ``eco3/6_final.odb`` (part 2): SIGNOFF FAIL, 27 passed,
failed electrical and clocks, on three items::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/u_sram_even.u_macro/A_DOUT[26] 64.92 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_timing_filter/product_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 184.48 ps (at most 150), u_delay_line/chain[1][20]$_DFFE_PP_/CLK; 1 of 6464 pins over

The fix stage (``flow/eco_fix.tcl``) made the edits that its rules found on
the eco3 database, then repaired hold and routed the changed nets::

   ECO fix: u_delay_line/u_sram_even.u_macro/A_DOUT[26] drives 0.06492 pF (threshold 0.0608)
   ECO fix: u_delay_line/u_sram_even.u_macro/A_DOUT[27] drives 0.06464 pF (threshold 0.0608)
   ECO fix: u_delay_line/u_sram_even.u_macro/A_DOUT[28] drives 0.06360 pF (threshold 0.0608)
   ECO fix: u_delay_line/u_sram_odd.u_macro/A_DOUT[25] drives 0.06488 pF (threshold 0.0608)
   ECO fix: 4 buffers put at SRAM outputs near their load limit
   ECO fix: clkbuf_0_u_timing_filter\/product_clk drove 16 clock loads; clkbuf_0_u_timing_filter\/product_clk_split takes 8
   ECO fix: u_delay_line/chain[1][20]$_DFFE_PP_/CLK had 0.221 ns of slew; eco_fix_clock_buffer_0 drives it
   ECO after the targeted edits and hold repair: setup +0.008, hold +0.051, 0 pins over a slew, capacitance or fanout limit
   ECO cells: 8 new, 0 resized, 0 moved, 0 removed; 17 nets changed; no antenna round


Sign-off
--------

``make signoff`` of part 3, ``signoff run signoff/cpm_sync.toml -j 12
--record``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2234 s
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.008 / +0.203
     - +1.262 / +0.108
     - +1.633 / +0.028
   * - shift
     - +16.338 / +0.203
     - +17.717 / +0.108
     - +18.483 / +0.028

Worst setup path: ``u_reduce/u_cordic_a/x_stage[4][13]`` to ``phase[14]``.
DRC: 0 markers (862 KLayout rules, no metal fill; the ``--release`` run read the same GDS with 590 rules and found none).
IR: 1.84 mV (0.153%) on VDD, 2.48 mV (0.207%) on VSS, every TopMetal1 strap a
source. Power 106.4 mW on the workload at the typical corner. Clocks: port
skew 0.237 ns, slew 86 ps, mean insertion 2.008 ns (slow). RTL against the
final netlist: 7 of 21,007 compare points on random cycles, the rest proved.
The figures went into ``runs/signoff.csv`` (``--record``).

Own scripts in ``make signoff`` (``build/signoff/own``)::

   SCAN SHIFT PASS 8 chains, 3296 shift cycles (808 flops each)
   XCHECK PASS after 4000 cycles
   wiring ratio: 1,314 of 26,161 nets over 1.3; worst short net 3.729; 15 of 1,997 long nets over, worst 4.364; FAIL
   FAIL acquisition: 19 of 320 runs locked (5.9%) within 2048 index cycles, rule spec (66 s)
   clock report: starting utilization 46.68%, final 51.14%; register arrival 1.733 to 2.286 ns (slow), 0.770 to 1.081 ns (fast)
   hand-off check: outline, pins, supply, cells PASS; liberty fast PASS (worst 7 ps); liberty slow FAIL (3 of 151 arcs 21 ps, tolerance 20 ps)

``make signoff`` therefore exits with status 2. ``signoff run --release`` on
the same build, from the checkout at 6131339 (the record above committed),
``-j 8``, 1,324 s::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpm_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first ``--release`` run before the record was committed failed only on
``record`` (``setup_slack_ns: 0.007819, recorded as -0.90208``, the third
pass's figure). The release bars passed every other check, so release 1.0
was not refused.

