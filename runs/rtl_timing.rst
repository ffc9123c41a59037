Shorter squarer, lane and CORDIC stages
=======================================

The partial sign-off run on the second full pass's final database (RTL
fa783d6, section "Second full pass, final database (partial run)" of the
sign-off record) misses setup in func at the slow corner by 0.378 ns on 136
endpoints (TNS -14.46 ns). Its worst paths are logic, not wire: the second
stage of ``u_reduce/u_cordic_b`` (``y_stage[1]`` into ``y_stage[2]``, about
45 gates, -0.378 to -0.296 ns), the squarer ``g_square[1]`` into
``g_square[2].p_stage[22]`` (-0.369 ns), and after the clock tree the lanes'
mixer registers ``zi_cos`` and ``mi_c`` (-0.35 to -0.30 ns). Three RTL changes
shorten those stages without adding a stage or changing a result. The loop
latency stays 30 cycles.

Cause and fix
-------------

Yosys hands each kept module to ABC with the flow's area script, and ABC
relaxes every path of a module to that module's slowest one. A stage with two
carry chains in series therefore sets the delay of everything around it, and
the carry trees come out as long chains of two-input gates.

- Squarer (b99da12). The first stage held the pre-adder, the Booth rows, two
  levels of 4:2 compressors and the final adder. It now registers the
  compressors' sum and carry words, and the second stage adds them in a
  Kogge-Stone adder before the shift and saturation. The shaped final adder
  (``cpm_final_adder``) is gone. This costs 44 flip-flops per squaring.
- Lane (002a9cc). The E14 mixer products summed their six Booth rows one
  after another, and the E16 line products negated the mixed sample with a
  carry chain before their five rows. Both are now rows (negations folded
  into spare low bits or a row of completing ones), two compressor levels and
  a Kogge-Stone adder, in the same stages.
- CORDIC (7c0a90b, reverted by 02fa3bf, see section "CORDIC within the
  outline"). Each stage added its first iteration and then its second. The stage logic (``cpm_cordic_stage``) now keeps the first
  iteration as two words and a carry per rail, rounds and shifts those words
  without adding them, and finishes both iterations for both directions in one
  row of 4:2 compressors and one adder each, selected by a separate sign tree.
  The first stage forms ``|x| + |y|`` and ``y' - d|x|`` the same way and
  replaces the case x < 0, y = 0 last, so the zero test of y stays off the main
  path. Each stage is mapped as a module of its own.

Results
-------

Worst data arrival at the slow corner (1.08 V, 125 C) on the synthesized
netlist, OpenSTA with an ideal 7.142 ns clock, no wire load and no derate:

.. list-table:: Logic delay by register group, ns
   :header-rows: 1

   * - registers
     - f628af6
     - 7c0a90b
     - change
   * - squarer first stage (``p_stage``, now ``p_sum_stage``)
     - 6.053
     - 4.899
     - -1.154
   * - squarer second stage (``out_a``, ``out_b``)
     - 2.791
     - 4.595
     - +1.804
   * - lane mixer products (E14)
     - 5.765
     - 4.493
     - -1.272
   * - ``zi_cos`` alone
     - 5.765
     - 4.372
     - -1.393
   * - lane mixer sum (E15)
     - 3.536
     - 3.535
     - 0
   * - lane line products (E16)
     - 5.546
     - 4.545
     - -1.001
   * - ``mi_c`` alone
     - 5.419
     - 4.424
     - -0.995
   * - lane partial sums (E17)
     - 4.816
     - 4.070
     - -0.746
   * - CORDIC, all registers
     - 5.310
     - 4.421
     - -0.889
   * - CORDIC ``y_stage[2]`` alone
     - 5.149
     - 3.958
     - -1.191
   * - whole design, worst slack
     - +0.879
     - +1.491
     - +0.612

The slowest CORDIC stage went from 5.310 ns (iterations 4 and 5) to 4.421 ns
(iterations 8 and 9), the flip stage from 5.252 to 4.283 ns, and every stage
gained at least 0.69 ns. The squarer's
second stage grew by the final adder but stays below the worst of the three
groups. From the after run::

   square_first      4.899 ns arrival   2.034 ns slack  u_power_chain/g_square[3].u_square.p_sum_stage[14]$_DFF_P_/D
   mixer_products    4.493 ns arrival   2.429 ns slack  g_lane[2].u_lane/zi_sin[22]$_DFF_P_/D
   line_products     4.545 ns arrival   2.381 ns slack  g_lane[0].u_lane/mq_c[23]$_DFF_P_/D
   cordic            4.421 ns arrival   2.517 ns slack  u_reduce/u_cordic_a/x_stage[0][129]$_DFF_P_/D
   whole_design      1.491 ns slack

The deepest paths of the synthesized netlist are now in units that were not
changed, and they are as deep as before: the timing loop filter's gain
products (5.45 ns), the Farrow's second product (5.37 ns) and the delay line's
SRAM words (5.26 ns, mostly clock to ``A_DOUT``).

The netlist grows from 99,415 to 106,063 cells and from 1,183,416 to
1,249,511 um2 of standard cells (Yosys ``stat`` on both netlists). Nearly all
of it is the CORDICs (8,161 to 11,870 cells each), whose stages add both
directions of their second iteration in full. Sign-off's size check counts
99,906 cells of the specification's 200,000 (``signoff run --only size``,
PASS). With the SRAMs, the starting utilization of the frozen core would rise
from 47.27% to about 49.2%; the floorplan was not run to confirm it.

Function
--------

The reference model and the bench are unchanged. On 7c0a90b::

   signoff run signoff/cpm_sync.toml --only lock,design,bench -j 4 --out build/signoff/bench
   PASS  bench        13 of 13 items passed, 18 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30

   signoff run signoff/cpm_sync.toml --only mutants,coverage -j 4 --out build/signoff/mutants
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 187 s

Lines 100%, branches 98.5% (99.4% before), mutants 29 of 30 and 19 of 20.
The survivors are ``rtl/cpm_reduce.sv:69``, bit 0 of the constant in
``difference < 26'sd0`` inverted, and ``rtl/cpm_lane.sv:548``, the enable of
``g_lane[0].u_lane.u_oldest_gate`` inverted. The new branches that no bench
case reaches are the CORDIC flip stage's replacement for x < 0 and y = 0
(``rtl/cpm_cordic_stage.sv``, lines 253 to 255).

Each changed module was also run in lockstep against its f628af6 version:
the squaring for 400,000 random cycles with full-scale and saturating rails
(Icarus and Verilator), a lane for 3,000,000 cycles, and a CORDIC for
3,999,991 cycles with random and edge-case rails, among them both signs of
full scale, 0, -1 and small values, and so x < 0 with y = 0 (Verilator). None
showed a difference. Each harness reported mismatches on a deliberately
broken copy (an inverted bit in the squarer's carry-save register, a wrong
constant in the mixer rows, a wrong carry and a wrong axis constant in the
CORDIC stage). These harnesses stay in the build folder and are not part of
the repository.

Commands
--------

::

   make synth FLOW_BUILD=build/flow
   TIMING_NETLIST=build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v sta -exit scripts/logic_timing.tcl

The before figures come from the same commands on f628af6, the after figures
on 7c0a90b. ``scripts/logic_timing.tcl`` fails when the netlist is missing or
a register group matches nothing.

Not checked
-----------

- No floorplan, placement, clock tree, routing or sign-off timing ran on the
  new RTL, so the slack with wires at the slow corner is not known. The
  margin of about 0.9 to 1.4 ns on the synthesized netlist is against a miss
  of 0.378 ns that included wires, and whether the larger CORDIC places and
  routes as well as before is open.
- ABC's result on a module that did not change moves by up to 0.24 ns between
  synthesis runs of different RTL (the untouched lanes read 5.546 and 5.786 ns
  on two runs), so differences below that are noise.
- gatesim, equiv, rtl, structure and the layout checks were not run.
- The bench never drives the CORDIC with x < 0 and y = 0, so that replacement
  is shown only by the lockstep run against the earlier CORDIC.

CORDIC within the outline
-------------------------

The outline is frozen, and the starting utilization of the core has to stay
at 47% within half a point. The floorplan's outline step (``make
floorplan``, FLW-0903) starts eaa0bb9 at 49.26% with 1,272,406.1 um2 of
cells, and the same tree without 7c0a90b (02fa3bf) at 47.20% with
1,201,615.4 um2. The CORDIC of 7c0a90b, 11,870 cells where f628af6 had 8,161,
was therefore reverted, and a faster CORDIC may add no more than about
3,000 um2 of standard cells for both CORDICs (about 0.09 points).

The replacement (91d13fe) starts from the size of the rails. x never
decreases and stays below 2^25, and after iteration i the magnitude of y is
below 2^(25 - i), as the specification shows in section "CORDIC". Each stage
now adds only the low 26 - i bits of y and hands only those on, and synthesis
merges the register bits that repeat the sign. With that, the stages of
iterations 4 to 9 (``cpm_cordic_stage``) add both iterations in one carry
chain as 7c0a90b did, for little area. Their compressors for x cover only
the bits that the increments reach (27 - 2i for iterations i and i + 1),
because above those the words
leave an offset that depends on registers only and joins the upper bits of
x before the adder. Each angle update is one adder whose constant the late
direction selects. The flip stage (``cpm_cordic_flip``) keeps its four sums
and the two adders of iteration 1 on 25 bits, and iterations 2 and 3 keep
their two adders in series. The flip stage and the stages of iterations 4 to
9 are mapped as modules of their own.

Worst data arrival at the slow corner on the synthesized netlist, as above,
with the CORDIC's registers grouped by stage:

.. list-table:: CORDIC logic delay by register group, ns
   :header-rows: 1

   * - registers
     - 02fa3bf
     - 91d13fe
     - change
   * - ``cordic_stage_0`` (flip, iterations 0 and 1)
     - 5.045
     - 4.577
     - -0.468
   * - ``cordic_stage_1`` (iterations 2 and 3)
     - 4.959
     - 4.300
     - -0.659
   * - ``cordic_stage_2`` (iterations 4 and 5)
     - 5.029
     - 4.514
     - -0.515
   * - ``cordic_stage_3`` (iterations 6 and 7)
     - 5.025
     - 4.300
     - -0.725
   * - ``cordic_stage_4`` (iterations 8 and 9)
     - 5.097
     - 4.438
     - -0.659
   * - all CORDIC registers
     - 5.097
     - 4.577
     - -0.520
   * - ``y_stage[2]`` alone
     - 4.876
     - 4.312
     - -0.564
   * - whole design, worst slack
     - +1.491
     - +1.491
     - 0

From the run on 91d13fe::

   cordic_stage_0    4.577 ns arrival   2.352 ns slack  u_reduce/u_cordic_a/x_stage[0][8]$_DFF_P_/D
   cordic_stage_2    4.514 ns arrival   2.425 ns slack  u_reduce/u_cordic_a/x_stage[0][74]$_DFF_P_/D
   cordic_y_2        4.312 ns arrival   2.634 ns slack  u_reduce/u_cordic_a/y_stage[0][71]$_DFF_P_/D

The netlist of 91d13fe names the stage registers of all five stages as one
vector (``x_stage[0][74]`` is bit 22 of stage 2), which
``scripts/logic_timing.tcl`` reads since 1b09fb2.

One CORDIC is 86,919 um2 and 8,394 cells in Yosys ``stat`` of its modules.
The same sum of cell areas over the synthesized netlists gives 89,483 um2 and
8,327 cells on 02fa3bf and 86,894 um2 and 8,161 cells on f628af6, which have
the same CORDIC RTL. Without
ABC's buffers and with scan flip-flops it is 87,318 um2 against 87,652 um2 on
02fa3bf. The outline step starts 91d13fe at 47.16% with 1,200,454.2 um2 of
cells, 1,161 um2 below 02fa3bf. The synthesized netlist has 98,900 cells, of
which sign-off counts 93,108 of the specification's 200,000 (``signoff run
--only size``, PASS).

The CORDIC ran in lockstep against the f628af6 CORDIC under Verilator for
3,999,991 cycles of random and edge-case rails, comparing the phase and every
stage register, without a difference. A draft in which an unsigned operand
made the shift of y logical, a copy with the wrong upper-bit carry in
``cpm_cordic_stage`` and a copy that shifts x_1 as signed in
``cpm_cordic_flip`` all failed it. The harness stays in the build folder.
On 91d13fe::

   signoff run signoff/cpm_sync.toml --only lock,design,bench -j 4 --out build/signoff/bench
   PASS  bench        13 of 13 items passed, 15 s

   signoff run signoff/cpm_sync.toml --only mutants,coverage -j 4 --out build/signoff/mutants
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 190 s

Lines 100% (923 of 923), branches 99.4% (350 of 352, both misses in
``rtl/cpm_tx_port.sv``), mutants 29 of 30 and 19 of 20 with the same two
survivors as above. The outline figures come from ``make floorplan
FLOW_BUILD=build/flow`` on each commit, the timing from the commands above.

Not checked on 91d13fe:

- No placement, clock tree, routing or sign-off timing, so whether the
  margin holds with wires is open.
- The same CORDIC RTL gave 86,894 and 89,483 um2 and worst stages of 5.310
  and 5.097 ns in the synthesis runs of f628af6 and 02fa3bf, so differences
  of that size between runs are noise.
- The flip stage is now the CORDIC's deepest, at 4.577 ns.
- gatesim, equiv, rtl, structure and the layout checks were not run.
