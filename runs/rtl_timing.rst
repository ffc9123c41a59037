Shorter RTL stages after freeze
==============================

Three records of the same kind follow: the squarer, lane and CORDIC stages,
the interpolator's products, and the loop filters' gain products. The first
two changes were made on branches of their own and then put on main, where
the squarer is 8e14c3c, the lane ab318f5, the interpolator 1204d95 and the
final CORDIC 541e46e. The first CORDIC change (7c0a90b) and its revert
(02fa3bf) stay on the branch's history only. The gain products were made on
a branch of their own from 908b55a.

Shorter squarer, lane and CORDIC stages
---------------------------------------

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
~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~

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
~~~~~~~~

::

   make synth FLOW_BUILD=build/flow
   TIMING_NETLIST=build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v sta -exit scripts/logic_timing.tcl

The before figures come from the same commands on f628af6, the after figures
on 7c0a90b. ``scripts/logic_timing.tcl`` fails when the netlist is missing or
a register group matches nothing.

Not checked
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Shorter interpolator products
-----------------------------

The interpolator forms the first Horner product W = rhu(V1 2^10 + V2 M, 9)
at E3 and the output y = sat12(rhu(x1 2^12 + W M, 12)) at E4 on each rail. A
placement run of RTL f628af6 with the flow of 68b3182 (``make slack-place``,
the flow's placement parasitics at the slow corner, ideal clocks) has its
worst setup endpoints in these two products, besides those of the squarers
and mixers, which the two preceding changes shorten.
``u_farrow/g_rail[1].w_e3[15]`` misses by 0.335 ns, from ``v2_e2[3]`` through
about 40 gates and with about 6.4 ns of logic alone, and
``u_farrow/result[1][4]`` to ``[8]`` miss by 0.20 to 0.21 ns. Those figures
are from that run and were not repeated here.

Cause and fix
~~~~~~~~~~~~~

Both products were written as a multiply and two adds inside the kept
``cpm_farrow``, which Yosys maps flat, so ABC received ripple carries. The
worst E3 path of the synthesized netlist ran from ``interval_e2[10]`` through
13 XOR stages and then 19 NAND and NOR stages of carry into ``w_e3[16]``.

The change keeps every stage's work and the latency. The interval is now
registered at E2, and carried to E3, as one-hot radix-4 Booth selects (six
digits of four selects, 23 flip-flops after synthesis where there were 12).
Each product has seven rows: six Booth rows, whose negation ones sit in free
low bits of the next row and whose sign extensions become one constant in
row 0, and a row with V1 2^10 (or x1 2^12), the rounding one and the last
digit's negation one. W has no free bit 10 for that last one, so it enters
as two ones at bit 9. A row of 4:2 compressors and a row of full adders feed a
second row of 4:2 compressors and a prefix adder (``cpm_compressor``,
``cpm_prefix_adder``). At E4 only the low 23 bits go through the wide adder.
Its carry out selects the range and sign of the top six bits, which a 6-bit
adder forms alongside, so the saturation does not wait for a compare behind
the full carry path.

Results
~~~~~~~

Worst data arrival at the slow corner (1.08 V, 125 C) on the synthesized
netlist, OpenSTA with an ideal 7.142 ns clock, no wire load and no derate:

.. list-table:: Logic delay by register group, ns
   :header-rows: 1

   * - registers
     - before (c3426da)
     - after
     - change
   * - Farrow E2 (V1, V2, interval)
     - 3.779
     - 3.714
     - -0.065
   * - Farrow W (E3, ``w_e3``)
     - 5.375
     - 3.948
     - -1.427
   * - Farrow output (E4, ``result``)
     - 5.323
     - 4.261
     - -1.062
   * - squarer first stage
     - 4.861
     - 4.862
     - +0.001
   * - squarer second stage
     - 4.581
     - 4.480
     - -0.101
   * - lane mixer products (E14)
     - 4.693
     - 4.525
     - -0.168
   * - lane mixer sum (E15)
     - 3.526
     - 3.648
     - +0.122
   * - lane line products (E16)
     - 4.564
     - 4.629
     - +0.065
   * - lane partial sums (E17)
     - 4.165
     - 4.203
     - +0.038
   * - CORDIC, all registers
     - 5.097
     - 5.118
     - +0.021
   * - whole design, worst slack
     - +1.491
     - +1.491
     - 0

Only the interpolator's RTL changed, so the moves in the other groups are
ABC's. From the after run::

   farrow_e2         3.714 ns arrival   3.223 ns slack  u_farrow/g_rail[1].v1_e2[13]$_DFF_P_/D
   farrow_w          3.948 ns arrival   2.990 ns slack  u_farrow/g_rail[1].w_e3[16]$_DFF_P_/D
   farrow_output     4.261 ns arrival   2.677 ns slack  u_farrow/result[1][1]$_DFF_P_/D
   cordic            5.118 ns arrival   1.818 ns slack  u_reduce/u_cordic_a/x_stage[0][101]$_DFF_P_/D
   whole_design      1.491 ns slack

Every interpolator register now lies below the squarer, lane and CORDIC
groups. The interval register takes the Booth encoding behind its rounding
add and went from 2.27 to 2.46 ns (``report_checks`` to its D pins on the same
netlists). The deepest paths of the whole netlist are unchanged and outside
these groups, in the timing loop filter's ``proportional`` and ``integral``
registers (5.45 ns) and the delay line's SRAM words (5.26 ns).

The interpolator synthesizes to 6,478 cells instead of 7,382 (340 flip-flops
instead of 318), and the design to 98,194 instead of 98,730 (``synth_stat``
of the two runs).

Other forms were tried and dropped. In an earlier form of this change,
keeping the interpolator's prefix adders as modules of their own through
synthesis made E4 slower (5.548 ns against 4.762 ns, ``make synth``), because
ABC then relaxed the rest of the unit to its new slowest path. Copies of the
Booth selects for each rail, a carry-select split of the E3 adder and a
three-part E4 adder gave no gain in a synthesis of the unit alone.

Function
~~~~~~~~

The reference model and the bench are unchanged. On the final RTL::

   signoff run signoff/cpm_sync.toml --only lock,design,bench -j 4 --out build/signoff/bench
   PASS  bench        13 of 13 items passed, 18 s
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30

   signoff run signoff/cpm_sync.toml --only mutants,coverage -j 4 --out build/signoff/mutants
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 182 s

Lines 100%, branches 99.4%, mutants 29 of 30 and 19 of 20. The survivors are
outside the interpolator: ``rtl/cpm_reduce.sv:69``, bit 0 of the constant in
``difference < 26'sd0`` inverted, and ``rtl/cpm_lane.sv:548``, the enable of
``g_lane[0].u_lane.u_oldest_gate`` inverted. The only branches that no run
reaches are the two saturations of ``cpm_tx_port`` (lines 135 and 136).

The new interpolator was also run in lockstep against its c3426da version
for 4,000,000 random cycles in Verilator and 200,000 in Icarus, with random
and full-scale samples, smooth stretches that stay in range, intervals over
the whole 18-bit input range, and random valid and slip. All outputs agreed,
with 851,333 saturated and 2,648,060 in-range outputs in the long run. The
harness reported mismatches on broken copies (a missing half of the split
negation one in the W rows, a wrong range constant at E4, and four faults in
an earlier form). It stays in the build folder and is not part of the
repository.

Commands
~~~~~~~~

::

   make synth FLOW_BUILD=build/flow
   sta -no_splash -exit scripts/logic_timing.tcl

The before figures come from the same commands with the interpolator of
c3426da, the after figures with the new one. ``scripts/logic_timing.tcl``
fails when the netlist is missing or a register group matches nothing, which
was seen with the ``w_e3`` registers renamed in a copy of the netlist.

Not checked
~~~~~~~~~~~

- No floorplan, placement or sign-off timing ran on the new RTL, so the slack
  with wires is not known. The E4 gain of 1.062 ns exceeds the placement run's
  miss of 0.21 ns, but only by 0.062 ns exceeds a gain of 1.0 ns.
- ABC's result for unchanged logic moves between synthesis runs of different
  RTL. The same E3 logic read between 4.174 and 4.490 ns in intermediate runs
  during this work, so differences below about 0.3 ns are noise.
- The four-state reset simulation (``scripts/reset_xcheck.sh``) does not
  compile on this RTL. Icarus rejects the variable bit select within a packed
  array element at line 150 of ``rtl/cpm_lane.sv``, in the lane from c3426da.
  The interpolator compiles, because its rows avoid that form.
- gatesim, equiv, structure and the layout checks were not run.

Shorter loop filter gain products
---------------------------------

The third full pass (RTL and flow 541e46e) reads, after its clock tree and
repair, on the flow's placement parasitics at the slow corner, a worst setup
slack of -0.141 ns at ``u_timing_filter/integral[31]`` (3 endpoints failing,
TNS -0.3 ns). Placement repair had stopped at -0.089 ns on the same endpoint.
Those figures are from that run and were not repeated here. The endpoint is
one of the E29 gain products, ``proportional <= error * kp`` and
``integral <= error * ki``, which were the deepest logic of the synthesized
netlist at 5.45 ns, and routing usually costs about 0.4 ns more than the
placement figure. The change below shortens all four products by 0.9 to
1.4 ns without changing a result, a stage's work or the loop latency of 30
cycles.

Cause and fix
~~~~~~~~~~~~~

Yosys built each product as an array of AND rows in carry-save form inside
the kept ``cpm_loop_filter``, and ABC mapped it together with the filter's
E30 sums. The worst path ran from ``u_reduce/timing_error[4]`` through four
buffers, 12 XOR stages of the array and about 20 NAND and NOR stages of carry
into ``u_timing_filter/proportional[31]``.

Each product is now a module of its own, ``cpm_gain_product``, two in each
filter. It takes the gain as eight radix-4 Booth digits, and each digit
selects once or twice the error, inverted for a negative digit, as a row. The
ones that complete the negations sit in free low bits of the next row, and
the sign extensions become one constant in the top bits of row 0. Two levels
of 4:2 compressors (``cpm_compressor``) and a 32-bit prefix adder
(``cpm_prefix_adder``) sum the rows. Every row covers bit 14, so the last
digit's one has no free bit, and a row of half adders from bit 14 up, with a
full adder at bit 14, takes it in before the adder. We encode the gain
rather than the error because the gain comes straight from a configuration
register, so the error reaches the rows through buffers only.
``flow/synth_keep.tcl`` keeps ``cpm_gain_product``, so that ABC maps each
product against its own depth.

Other forms were tried and dropped, each with ``make synth`` and the timing
script below:

- Booth digits of the error selecting multiples of the gain, whose negatives
  an adder formed from the gain. Mapped inside the filter the products took
  6.001 ns, kept as modules 5.207 ns, both times behind the gain's negation.
- An earlier form of the final rows took 5.193 ns when mapped inside the
  filter and 4.361 ns as modules of their own, so inside the filter it came
  out about as deep as the timing filter's E30 sums.
- The gains stored as Booth digits in ``cpm_config``. The products took
  4.269 ns, only 0.06 ns less than with the digits formed in the product, and
  ABC's results in unchanged units moved by up to 0.24 ns (the squarer's
  second stage went from 4.480 to 4.723 ns).
- The second compressor level with its words in order (both low words, then
  both high words) took 4.168 ns, against 4.055 ns with both sum words first.

Results
~~~~~~~

Worst data arrival at the slow corner (1.08 V, 125 C) on the synthesized
netlist, OpenSTA with an ideal 7.142 ns clock, no wire load and no derate:

.. list-table:: Logic delay by register group, ns
   :header-rows: 1

   * - registers
     - before (908b55a)
     - after
     - change
   * - timing filter ``proportional``
     - 5.446
     - 4.055
     - -1.391
   * - timing filter ``integral``
     - 5.435
     - 4.055
     - -1.380
   * - ``u_timing_filter/integral[31]`` alone
     - 5.435
     - 3.902
     - -1.533
   * - carrier filter ``proportional``
     - 4.977
     - 4.055
     - -0.922
   * - carrier filter ``integral``
     - 4.961
     - 4.055
     - -0.906
   * - timing filter E30 (``integrator``, ``mu_pending``, ``slip_pending``)
     - 5.215
     - 4.954
     - -0.261
   * - carrier filter E30 (``integrator``, ``nco_tdata``)
     - 4.810
     - 4.583
     - -0.227
   * - every other group of ``scripts/logic_timing.tcl``
     - same
     - same
     - 0
   * - whole design, worst slack
     - +1.491
     - +1.682
     - +0.191

The script now has two loop filter groups, ``loop_products`` and
``loop_state``. The other units' netlists map exactly as before, so their
groups read the same to the picosecond. From the after run::

   square_first      4.862 ns arrival   2.089 ns slack  u_power_chain/g_square[0].u_square.p_sum_stage[12]$_DFF_P_/D
   line_products     4.629 ns arrival   2.312 ns slack  g_lane[0].u_lane/mq_c[23]$_DFF_P_/D
   cordic            4.577 ns arrival   2.352 ns slack  u_reduce/u_cordic_a/x_stage[0][8]$_DFF_P_/D
   loop_products     4.055 ns arrival   2.883 ns slack  u_carrier_filter/integral[29]$_DFF_P_/D
   loop_state        4.954 ns arrival   1.983 ns slack  u_timing_filter/slip_pending[1]$_SDFFE_PN0P_/D
   whole_design      1.682 ns slack

The worst product path now starts at a gain register (``ki_carrier[3]``)
and spends about 1.0 ns on the digits and their buffers, 2.0 ns in the rows
and compressors and 1.0 ns in the adder. From the error registers the
products take 3.889 ns. The deepest paths of the netlist are the delay
line's SRAM words (5.26 ns, mostly clock to ``A_DOUT``, unchanged) and the
timing filter's E30 step (4.954 ns), which got shorter because ABC now maps
it without the products.

The change adds no area. Yosys ``stat`` gives 97,219 cells and 1,578,189.5
um2 against 98,066 cells and 1,589,235.0 um2 (SRAMs included), and the two
filters with their products are 10,153 cells against 11,017. After
``make floorplan``, FLW-0903 gives 1,179,164.0 um2 of scan-ready cells
(46.54%) against 1,189,832.7 um2 (46.85%), 10,668.7 um2 less. With the 931
shared tie cells, counted as the floorplan check counts them on
``2_floorplan.odb``, the starting utilization goes from 47.05% to 46.74%,
inside the specification's 47% +- 0.5 points.

Function
~~~~~~~~

The reference model and the bench are unchanged. On the final RTL::

   signoff run signoff/cpm_sync.toml --only lock,design,bench -j 4 --out build/signoff/bench
   PASS  bench        13 of 13 items passed
   figures: bench_samples_per_cycle=1 bench_loop_latency_cycles=30

   signoff run signoff/cpm_sync.toml --only mutants,coverage -j 4 --out build/signoff/mutants
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 208 s

Lines 100% (971 of 971), branches 99.4% (355 of 357, both misses in
``rtl/cpm_tx_port.sv``), mutants 28 of 30 and 19 of 20. The survivors are
``rtl/cpm_reduce.sv:69`` and the enable of ``g_lane[0].u_lane.u_oldest_gate``
(``rtl/cpm_lane.sv:551``) as before, and a new one in the gain product,
``!(window[2*j+1] & window[2*j])`` inverted in the negative flag of the
timing filter's proportional digits (``rtl/cpm_gain_product.sv:23``). That
mutant turns the digits 100, 101 and 110 positive, so only a timing gain
with such a digit in the mutated place shows it, and the bench's timing gains
(``KP_TIMING`` is -256 by default) have none there.

``scripts/reset_xcheck.sh`` compiles in Icarus and passes (``XCHECK PASS
after 4000 cycles``).

``cpm_gain_product`` was checked in Verilator against the exact product for
every pair of error and gain (2^32 pairs), without a difference. Copies with
one constant bit of row 0 wrong, with the last digit's one left out and with
a negation one in the wrong row all failed it. Both filters also ran in
lockstep against their 908b55a version for 4,000,000 random cycles with
random and extreme errors and gains, gains changed between events, random
events, slips and resets, comparing the product registers and every output
each cycle (1,364,252 events, 629,799 saturated ``nco_tdata`` beats). A copy
without the last digit's one and a copy with a wrong compressor input failed
it. These harnesses stay in the build folder and are not part of the
repository.

Commands
~~~~~~~~

::

   make synth FLOW_BUILD=build/flow
   TIMING_NETLIST=build/flow/results/ihp-sg13g2/cpm_sync/base/1_2_yosys.v sta -exit scripts/logic_timing.tcl
   make floorplan FLOW_BUILD=build/flow

The before figures come from the same commands on 908b55a, timed with this
change's script, and the floorplan of 908b55a ran in a build folder of its
own. The after figures come from the commit of this change. The per-filter
figures in the table come from ``report_checks`` to each filter's registers
on the same netlists. ``scripts/logic_timing.tcl`` still fails when a group
matches nothing, which was seen with the product registers renamed in a copy
of the netlist (``FAIL no register matches group loop_products``, exit 1).

Not checked
~~~~~~~~~~~

- No placement, clock tree, routing or sign-off timing ran on the new RTL.
  ``integral[31]`` gained 1.53 ns of logic against a miss of 0.141 ns plus
  about 0.4 ns for routing.
- The timing filter's E30 step (4.954 ns) is now the deepest loop filter
  logic. Taken at the third pass's figure for ``integral[31]`` (5.435 ns of
  logic, -0.141 ns after the clock tree), it would have about +0.34 ns after
  the clock tree and could lose that to routing. It was not changed.
- Differences of 0.1 to 0.2 ns between the forms above are within ABC's
  spread for small changes of the RTL, so only the gain of the final form
  counts.
- The starting utilization is 0.24 points above the lower limit of 46.5%.
- gatesim, equiv, structure and the layout checks were not run.
