Release 2.0 layout run
======================

Release 2.0 lays out the RTL with the four function mends (``runs/function_faults.rst``)
from synthesis, with the flow of release 1.0 and two changes: the first ECO
round numbers its SRAM buffers by pin name (6bd9057), and the fix stage sizes
cells on setup paths that are still short on the routed extraction (9e59eb8).

How it ran
----------

One ``make signoff`` from a clean clone of aead62d with an empty build folder
(``build`` a link to a new folder) ran synthesis through the third ECO round
and was stopped in the fix stage, because every ECO round had left the same
paths failing (below). The fix stage was then changed twice. ``make signoff``
at 9e59eb8 in the same folder kept every stage up to the third ECO round by
its content key (``stage eco3: inputs unchanged (55f1d8254322), kept``), ran
the fix stage with the sizing and the final stage, and was stopped as the
sign-off command began, since the fix stage's own timing still read -0.017
ns. ``make signoff`` at 374d83d in the same folder then ran the fix stage
with the sizing and the later clocks, the final stage, the hand-off views,
the sign-off command and the own scripts. Between aead62d and 374d83d no RTL,
constraint or stage input before the fix stage changed. It is not one
uninterrupted ``make signoff`` from a clean checkout.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - finished (UTC)
     - minutes
   * - synthesis (started 12:27:11)
     - 12:29:49
     - 2.6
   * - floorplan, power grid, scan
     - 12:30:12
     - 0.4
   * - placement
     - 12:40:18
     - 10.1
   * - clock tree
     - 12:42:38
     - 2.3
   * - global route
     - 12:47:33
     - 4.9
   * - detailed route
     - 13:43:41
     - 56.1
   * - ECO round 1
     - 14:10:14
     - 26.6
   * - ECO round 2
     - 14:40:34
     - 30.3
   * - ECO round 3
     - 14:57:12
     - 16.6

Global route
------------

No overflow (Metal2 49.7%, Metal3 50.2%, Metal4 10.9%, Metal5 10.7%), 1 antenna
diode. Setup on global-route parasitics was -1.154 ns, on the first
squaring's second stage and the carrier filter's output register, the paths
that the ECO rounds closed on release 1.0.

ECO rounds
----------

Each round starts from the routed extraction of the round before::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -0.628, hold -0.059   setup +0.103, hold +0.050   18 SRAM output buffers, 64 chained buffers out
   eco2   setup -0.751, hold +0.046   setup +0.151, hold +0.050
   eco3   setup -0.410, hold +0.046   setup +0.142, hold +0.050
   fix    setup -0.254, hold +0.046

The worst path of every round's start was the same: the interpolator's output
register ``u_farrow/result[1][8]`` through three fan-out buffers, each driving
0.16 to 0.17 pF, into the first squaring's partial products
(``u_power_chain/g_square[0].u_square.p_sum_stage[12]``), with the capture
clock 0.35 ns ahead of the launch. At the start of the third round::

   0.733    2.908 ^ u_farrow/result[1][8]$_DFF_P_/Q (sg13g2_sdfrbpq_2)     0.167 pF
   0.533    3.441 ^ fanout29075/X (sg13g2_buf_4)                          0.170 pF
   0.562    4.003 ^ fanout31213/X (sg13g2_buf_2)                          0.156 pF
   0.528    4.531 ^ fanout31416/X (sg13g2_buf_1)                          0.063 pF
   ...
           -0.410   slack (VIOLATED)

A round times the nets that it changes on placement estimates, which read
these long wires short, so each round's sizing looked sufficient and the
path came back after the route. The fix stage now tries the next larger size
for every cell on a path short of 0.05 ns, timed on the routed extraction,
whose wires a new size leaves as they are, and keeps it only where the worst
or the total negative slack improves::

   ECO fix: sizing pass 1, 35 endpoints short of 0.05 ns, worst -0.254 -> -0.066, 10 of 151 cells made larger
   ECO fix: sizing pass 2, 20 endpoints short of 0.05 ns, worst -0.066 -> -0.017, 1 of 125 cells made larger
   ECO fix: sizing pass 3, 15 endpoints short of 0.05 ns, worst -0.017 -> -0.017, 0 of 101 cells made larger
   ECO cells: 2 new, 11 resized, 0 moved, 0 removed
   ECO nets: 35 with changed pins or moved cells, 33 wires destroyed

The two new cells are the stage's buffers at SRAM outputs near their load
limit (``A_DOUT[38]`` and ``A_DOUT[40]`` of the odd delay-line SRAM). The
last path left, lane 0's oldest-word magnitude register at -0.017 ns, is
ripple logic that no larger size helped. The fix stage now also gives a
register that is still short of 0.05 ns a clock buffer of its own on its
clock pin, which moves its capture edge later, where the register's outputs
keep 0.3 ns of setup slack and its inputs 0.1 ns of hold slack. On the same
input, timed on the extraction with the new nets estimated, this gave 15
registers a later clock (lane 0's oldest-word magnitude, five reduction
magnitudes, six carrier filter output bits, two first-squaring partial sums
and a lane mixer gain digit), worst setup +0.05 ns, TNS 0, hold +0.26 ns.

A first sign-off command on the fix stage with the sizing and the later
clocks (374d83d), stopped when the capacitance item had failed, had read
setup and every other finished check as passing and one driver over its
capacitance limit: ``u_tx_port/place25516/X`` at 305.6 fF against 300 in both
modes at the slow corner, left over from the ECO rounds. The fix stage's
capacitance pass (302dd8b) makes that buffer a ``sg13g2_buf_2``::

   ECO fix: 11 cells made larger on short setup paths
   ECO fix: 15 registers short of setup given a later clock
   ECO fix: u_tx_port/place25516 over its capacitance limit, sg13g2_buf_1 -> sg13g2_buf_2
   ECO cells: 17 new, 12 resized, 0 moved, 0 removed
   ECO nets: 63 with changed pins or moved cells, 46 wires destroyed

Sign-off
--------

``signoff run signoff/cpm_sync.toml -j 8 --record`` on ``fix/6_final.odb``
(inside ``make signoff`` at 302dd8b)::

   PASS  slack        30 of 30 items passed, 224 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  drc          3 of 3 items passed, 3343 s
   PASS  lvs          11 of 11 items passed, 1473 s
   PASS  mutants      2 of 2 items passed, 1663 s
   PASS  ir           2 of 2 items passed, 1670 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30 synth_cells=1.0656e+05 die_area_um2=3.521e+06 core_area_um2=3.4385e+06 cell_area_um2=1.4834e+06 wire_length_um=3.9304e+06 power_mw=110.86 period_ns=7.142 setup_slack_ns=0.051255 hold_slack_ns=0.046278 timed_endpoints=30322 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.051 / +1.312 / +1.658
     - +0.261 / +0.130 / +0.046
   * - shift
     - +16.299 / +17.739 / +18.544
     - +0.261 / +0.130 / +0.046

Static IR drop is 2.09 mV (0.17%) on VDD and 2.39 mV (0.20%) on VSS, and power
110.9 mW on the workload at the typical corner. The mutants check caught 28 of
30 in the general draw and 19 of 20 in control logic (survivors in
``runs/mutants.rst``). The final netlist matched the RTL with 7 of 23,716
compare points on 20,000 random cycles.

.. list-table:: Release 1.0 against release 2.0 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0
   * - synthesized cells (sign-off's count)
     - 96,778
     - 106,560
   * - cell area, um2
     - 1,337,180
     - 1,483,400
   * - starting utilization
     - 46.68%
     - 50.43%
   * - setup func slow, hold fast
     - +0.008, +0.028
     - +0.051, +0.046
   * - timed endpoints
     - 26,722
     - 30,322
   * - IR drop VDD / VSS
     - 0.153% / 0.207%
     - 0.17% / 0.20%
   * - power
     - 106.4 mW
     - 110.9 mW
   * - port registers' skew (slow, from the mean)
     - 0.237 ns
     - 0.159 ns

Own scripts and hand-off
------------------------

In the same ``make signoff``: scan shift PASS (8 chains of 919 or 920 flops,
3,744 shift cycles), four-state reset PASS (4,000 cycles), clock report
complete at both corners (port registers' skew 0.280 ns slow, 0.137 ns fast),
network wiring ratio FAIL (4,449 of 29,153 nets over 1.3 against the Steiner
tree at placement; ``runs/wiring_ratio.rst``), blind acquisition FAIL (23 of
320), lock runs FAIL (122 of 124). The hand-off check::

   PASS  outline, pins, supply, cells, antenna
   FAIL  liberty  slow: 151 port arcs against flat timing, worst difference +0.026 ns (det_tdata[7] clk-to-out), 3 over 0.02 ns
   PASS  liberty  fast: worst difference +0.009 ns (det_tdata[7] clk-to-out), 0 over 0.02 ns
   PASS  sdc      func and shift, slow and fast: every port path within 0.0001 ns of sign-off

``make signoff`` therefore exits with 2 (16:16 to 18:02 for the fix stage to
the hand-off check). ``make checksums`` and ``signoff run --release`` were not
run.

Release run
-----------

One ``make signoff`` from a clean clone of f9f2dde with an empty build folder,
started at 19:30:25 and finished at 23:18, with nothing stopped or changed on
the way. Against 302dd8b its design files, constraints and flow are the same,
except that ``flow/scan_stitch.tcl`` also takes the scan flop's larger drive
strengths (8f17aa8), which this netlist does not use, and the CI target. Every
stage output equals the run above: ``make checksums`` gives the same digest for
each database from synthesis to ``fix/6_final.odb``
(``bf515f76f13f1daf...``). The two GDS files are the same size and differ in
1,626 bytes within the first 1.4 MB, where the structure headers carry their
dates (not decoded further).

.. list-table:: Stage times of the release run
   :header-rows: 1

   * - stage
     - finished (UTC)
   * - synthesis, floorplan
     - 19:33
   * - placement, clock tree, global route
     - 19:47
   * - detailed route
     - 20:44
   * - ECO rounds 1 to 3
     - 21:12, 21:43, 21:57
   * - fix stage, final stage (GDS)
     - 22:11, 22:16
   * - sign-off command (drc 2,568 s)
     - 23:03
   * - own scripts and hand-off check
     - 23:18

``signoff run -j 8 --record``::

   PASS  drc          3 of 3 items passed, 2568 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30 synth_cells=1.0656e+05 die_area_um2=3.521e+06 core_area_um2=3.4385e+06 cell_area_um2=1.4834e+06 wire_length_um=3.9304e+06 power_mw=110.86 period_ns=7.142 setup_slack_ns=0.051255 hold_slack_ns=0.046278 timed_endpoints=30322 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote into ``runs/signoff.csv`` equals the committed one. The own
scripts and the hand-off check gave the figures above: scan shift PASS (8
chains, 3,744 shift cycles), four-state reset PASS (4,000 cycles), port
registers' skew 0.280 ns (0.159 from the mean) at the slow corner, wiring
ratio FAIL (4,449 of 29,153 nets over 1.3, 7 of the 2,302 nets of 100 um or
more), acquisition FAIL (23 of 320), lock runs FAIL (122 of 124), hand-off
Liberty FAIL at the slow corner (3 of 151 arcs, worst +0.026 ns) and every
other hand-off item PASS. ``make signoff`` exits with 2 for those misses.

``signoff run signoff/cpm_sync.toml --release -j 8`` on the same build (own
``--out``), 23:11 to 23:40, with the committed record::

   PASS  drc          3 of 3 items passed, 1012 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpm_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is tagged ``v2.0`` on the commit that records this run. Between
f9f2dde and the tag only the CI's listed-miss gate (``Makefile`` target
``ci``, ``scripts/listed_misses.py``, ``tests/faults/listed_misses.sh``),
``runs/``, ``doc/``, the README and ``signoff/pending`` changed.
