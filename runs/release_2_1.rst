Release 2.1 layout run
======================

Release 2.1 lays out the carry-save CORDIC (``runs/utilization.rst``), which
brings the starting utilization back inside the requirements' 47% +- 0.5, with
the flow of release 2.0 and a fix stage that learned four more edits on the
way. The function, the ports and the registers are those of release 2.0.

How it ran
----------

``make signoff`` started from a clean clone of 3f4bec3 with an empty build
folder at 00:12 and ran synthesis through the third ECO round unchanged. The
fix stage was then changed three times, each time after reading the timing of
the stage's routed result, and ``make signoff`` was started again in the same
folder at 62cb2a1, a6011bb and 6436ba3. Each of these kept every stage up to
the third round by its content key (``stage eco3: inputs unchanged
(3c5dc924f899), kept``) and ran the fix stage again. Between 3f4bec3 and
6436ba3 no RTL, constraint or stage input before the fix stage changed. It is
not one uninterrupted ``make signoff`` from a clean checkout.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - finished (UTC)
     - minutes
   * - synthesis (started 00:12:04)
     - 00:14:41
     - 2.6
   * - floorplan, power grid, scan
     - 00:15:01
     - 0.3
   * - placement
     - 00:24:28
     - 9.5
   * - clock tree
     - 00:31:11
     - 6.7
   * - global route
     - 00:36:26
     - 5.3
   * - detailed route
     - 01:30:08
     - 53.7
   * - ECO round 1
     - 02:01:46
     - 31.6
   * - ECO round 2
     - 02:32:45
     - 31.0
   * - ECO round 3
     - 03:03:52
     - 31.1

Placement and global route
--------------------------

Every stage to global route gave the figures of the branch's trial in
``runs/utilization.rst``: the floorplan check passed with 47.39% (983 tie
cells), placement repair ended at -0.052 ns (-0.092 ns after the chained
buffers were removed), and global route had no overflow with the clock at
-1.110 ns (``FLW-0009``). The worst endpoints at global route were the lanes'
oldest-word magnitudes, the CORDIC rails and the carrier filter's output
register, all within 0.11 ns of each other.

ECO rounds
----------

::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -0.571, hold +0.005   setup -0.063, hold +0.051   17 SRAM buffers, 145 new cells, 175 chained buffers out
   eco2   setup -0.655, hold +0.047   setup -0.032, hold +0.052   28 new cells, 259 chained buffers out
   eco3   setup -0.657, hold +0.051   setup -0.056, hold +0.051   10 new cells, 218 chained buffers out
   fix    setup -0.849, hold +0.052

Two kinds of path were left. The rounds repaired the delay line's
``held_lock`` and ``out_data[26]`` each time with a two-buffer chain, which
the chain removal then took out, and the next round found the path back at
-0.655 and -0.657 ns, because the net behind it (``u_delay_line/_2351_``,
driven by an ``o21ai_1`` that has no larger size) routes 0.105 pF of wire
where the placement estimate reads less than half of that::

   0.645    7.788 ^ u_delay_line/rebuffer32447/X (sg13g2_buf_1)      0.110 pF
   1.231    9.019 v u_delay_line/_4797_/Y (sg13g2_o21ai_1)          0.112 pF
   0.351    9.370 ^ u_delay_line/_4799_/Y (sg13g2_a21oi_1)
           -0.657   slack (VIOLATED)

The second kind are the CORDIC's step paths from the reduction's select
registers (``select_b_clockwise``, ``select_b_i``) through the select buffers
and the carry-save row into the rails, about 45 cells of 0.06 to 0.25 ns
each, which no round brought above -0.09 ns.

Fix stage
---------

The fix stage works on the routed extraction. It got four more edits, each
found by rule:

- a cell on a setup path short of the margin that has no larger size, is
  weaker than a ``buf_4`` and drives more than 0.05 pF gets a ``buf_4`` next
  to it (62cb2a1);
- a buffer on a data net over the fanout limit is split like the clock
  drivers, because the third round's antenna repair had left ``fanout33361``
  with 10 loads and ``fanout33360`` with 9 against 8 (1827970);
- a register that launches a path still short takes its clock from its clock
  buffer's input, where its input keeps the setup margin and its outputs the
  hold margin after the shift, and only if the worst or total slack improves;
  the setup margin rose from 0.05 to 0.1 ns, because the stage's own timing
  read its result 0.05 ns better than the final extraction (a6011bb);
- the later clocks run in up to three passes, so a register still short after
  one buffer takes another (6436ba3).

.. list-table:: Fix stage trials, timed on the extraction of the stage's routed result
   :header-rows: 1

   * - fix stage
     - stage's own timing
     - extraction
     - left
   * - 62cb2a1 (drive buffer)
     - -0.016
     - -0.066
     - ``u_cordic_b/clockwise``, ``x_rail[21]``; two buffers over the fanout limit
   * - a6011bb (data buffer split, earlier launch, margin 0.1)
     - -0.004
     - -0.027
     - ``u_cordic_b/x_rail[21]`` (output slack 1.288 ns)
   * - 6436ba3 (later clocks in passes)
     - +0.026
     - +0.031
     - none short

The 62cb2a1 and a6011bb trials were stopped after the fix and final stages,
before the sign-off command. The stage at 6436ba3 reads::

   ECO fix: u_delay_line/_4797_/Y (sg13g2_o21ai_1) drives 0.12055 pF on a short setup path
   ECO fix: 2 buffers put after weak drivers of long wires
   ECO fix: fanout33361 drove 10 signal loads; fanout33361_split takes 5
   ECO fix: 2 data buffers split
   ECO fix: 24 cells made larger on short setup paths
   ECO fix: 38 registers short of setup given a later clock, 48 buffers
   ECO fix: u_reduce/select_a_i[23]$_DFF_P_ launches short paths; its clock pin moves to clknet_4_9_0_u_reduce\/select_clk, 0.133 ns earlier, worst -0.011 -> 0.024
   ECO fix: fanout31145 over its capacitance limit, sg13g2_buf_1 -> sg13g2_buf_2
   ECO after the targeted edits and hold repair
   worst slack max 0.026

Most of the later clocks went to the CORDIC rails, whose own outputs keep more
than 0.3 ns, since the step's critical paths start at the select registers and
not at the rails. The latest register clock is now ``u_cordic_b/x_rail[21]``
at 2.444 ns (slow), against a mean of 2.021 ns.

Sign-off
--------

``signoff run signoff/cpm_sync.toml -j 8 --record`` on ``fix/6_final.odb``
(inside ``make signoff`` at 6436ba3, 04:33 to 05:32)::

   PASS  slack        30 of 30 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  lvs          11 of 11 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 3553 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30 synth_cells=96959 die_area_um2=3.521e+06 core_area_um2=3.4385e+06 cell_area_um2=1.3851e+06 wire_length_um=3.7302e+06 power_mw=110.68 period_ns=7.142 setup_slack_ns=0.031219 hold_slack_ns=0.050952 timed_endpoints=28502 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func
     - +0.031 / +1.443 / +1.751
     - +0.168 / +0.109 / +0.051
   * - shift
     - +16.329 / +17.726 / +18.481
     - +0.167 / +0.109 / +0.051

The worst setup path runs from ``u_reduce/select_a_clockwise`` to
``u_cordic_a/counter``, the worst hold path from ``select_a_i[16]`` to the
scan input of ``u_cordic_a/phase[5]``. Static IR drop is 1.87 mV (0.156%) on
VDD and 3.65 mV (0.305%) on VSS, and power 110.7 mW on the workload at the
typical corner. The mutants check caught 28 of 30 in the general draw and 19
of 20 in control logic, coverage is 100% of lines and 99.46% of branches, and
the gate-level runs of all twelve cases pass on the synthesized and the final
netlist. The final netlist matched the RTL with 6,960 of 6,967 registers'
next states proved. Sign-off's clock check reads the port registers' skew at
0.172 ns from the mean at the slow corner (limit 0.5 ns).

.. list-table:: Release 2.0 against release 2.1 (sign-off)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - synthesized cells (sign-off's count)
     - 106,560
     - 96,959
   * - cell area, um2
     - 1,483,400
     - 1,385,100
   * - starting utilization
     - 50.43%
     - 47.39%
   * - setup func slow, hold fast
     - +0.051, +0.046
     - +0.031, +0.051
   * - timed endpoints
     - 30,322
     - 28,502
   * - clock pins
     - 7,362
     - 6,906
   * - IR drop VDD / VSS
     - 0.17% / 0.20%
     - 0.16% / 0.30%
   * - power
     - 110.9 mW
     - 110.7 mW
   * - wire length, um
     - 3,930,400
     - 3,730,200

The CORDICs' x and y rails keep toggling between cycle ends (only z holds).
The power figure above includes that on the workload case, and is 0.2 mW
below release 2.0's.

Own scripts and hand-off
------------------------

In the same ``make signoff``: scan shift PASS (8 chains of 862 or 863 flops,
3,516 shift cycles), four-state reset PASS (4,000 cycles), clock report
complete at both corners (port registers' skew 0.223 ns slow, 0.137 ns fast),
network wiring ratio FAIL (3,361 of 20,363 nets over 1.3 against the Steiner
tree at placement, worst 45.426 on ``u_reduce/u_error_gate.enable``; 25 of the
2,075 nets of 100 um or more, worst 3.121), blind acquisition FAIL (23 of 320),
lock runs FAIL (122 of 124, seeds 23 and 40 as on release 2.0). The hand-off
check::

   PASS  outline, pins, supply, cells, antenna
   PASS  liberty  slow: 151 port arcs against flat timing, worst difference +0.001 ns (scan_out[1] clk-to-out), 0 over 0.02 ns
   PASS  liberty  fast: 151 port arcs against flat timing, worst difference +0.001 ns (scan_out[6] clk-to-out), 0 over 0.02 ns
   FAIL  sdc      func slow: ... 284 port paths of 114 ports against sign-off, worst difference -0.0001 ns, 0 over 0.02 ns; ... 1 problems: rx_tvalid hold: no port slack in sign-off or here

The same problem stands in all four files (func and shift, slow and fast). The
Liberty table of the same run shows sign-off's slack for ``rx_tvalid`` hold
(1.051 ns) and none for the model under the budgets, so the path was not found
on the hand-off side. It was not read further. ``make signoff`` therefore
exits with 2. ``signoff run --release`` was not run on this build.

Stage outputs
-------------

``make checksums`` on this build, for comparing a later rebuild::

   synth  b633ce3fb2d547481c26eeef1d10b7a6437c346a6bb67d8d1b11c3ba8b485798  results/ihp-sg13g2/cpm_sync/base/1_synth.odb
   floorplan  e69e7c9064f29d360742be0bd2453f8522a86e54f7fb4e8c57c28bc3da8b91e1  results/ihp-sg13g2/cpm_sync/base/2_floorplan.odb
   place  8ed1c683d0524e6102bff981eb54a26c33778d924271fcdf62891a1a1d50c4b0  results/ihp-sg13g2/cpm_sync/base/3_place.odb
   cts  10bf6beef78c401351a96d420b1b1bd5aa77e04031d6f6c1bb57b6635a028272  results/ihp-sg13g2/cpm_sync/base/4_cts.odb
   grt  4441d37e606a72cf9062cc6d7164dc725a29962905b7e135b6dc464fd58fe01b  results/ihp-sg13g2/cpm_sync/base/5_1_grt.odb
   route  632b9d2acd11381295dc4e3c42df8f61d39916e25379b17d438d8d046ad17566  results/ihp-sg13g2/cpm_sync/base/5_route.odb
   eco  fd6c0d7eaab0a674ec68b7f5c44c52241816a0e62f95c06bc1512c71db302059  results/ihp-sg13g2/cpm_sync/eco/5_route.odb
   eco2  84745d3eeff5325d73f3967710817ef61e8ecda53e6b44dc7c293670cc5d10aa  results/ihp-sg13g2/cpm_sync/eco2/5_route.odb
   eco3  698f45e23e3fc5e0cba660656a08618423009046161c6b2fcaf4476c7949641d  results/ihp-sg13g2/cpm_sync/eco3/5_route.odb
   fix  8c1417415e2deb86d16ef01597bea8ca229fddb570794e8efede7069d75c7e22  results/ihp-sg13g2/cpm_sync/fix/5_route.odb
   final  8c1417415e2deb86d16ef01597bea8ca229fddb570794e8efede7069d75c7e22  results/ihp-sg13g2/cpm_sync/fix/6_final.odb
   final  49e8a58d451a63ec5096e784798b9a2941682ff9a239fbcc6361ee039c175e70  results/ihp-sg13g2/cpm_sync/fix/6_final.gds
