Shorter interpolator products
=============================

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
-------------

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
-------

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
--------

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
--------

::

   make synth FLOW_BUILD=build/flow
   sta -no_splash -exit scripts/logic_timing.tcl

The before figures come from the same commands with the interpolator of
c3426da, the after figures with the new one. ``scripts/logic_timing.tcl``
fails when the netlist is missing or a register group matches nothing, which
was seen with the ``w_e3`` registers renamed in a copy of the netlist.

Not checked
-----------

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
