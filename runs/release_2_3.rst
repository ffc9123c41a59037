Release 2.3 layout run
======================

Release 2.3 lays out the mend of the timing walk at a lane's center
(``runs/lock_walk.rst``; RTL of afeb771) with the flow and sign-off
configuration of release 2.2. The RTL change adds the line-balance gate of the
timing error, the graded winner hold and the held timing integrator to
``cpm_reduce`` and ``cpm_loop_filter``; at the ports it changes the timing
loop, the winner hold and the ``KI_TIMING`` default, as the interface
specification states.

How it ran
----------

Four layouts were started from clean clones and stopped, each after its
placement repair, its synthesized netlist or its global route showed the next
cause: 2736773 at -0.99 ns after 60 placement repair iterations, 23b3c41 at
-1.71 ns before repair, f2aaed4 on its synthesized netlist, and afeb771 at
-0.508 ns after placement repair and -1.926 ns at global route, stopped in
detailed routing (``runs/lock_walk.rst`` gives the causes and the RTL changes
that followed). ``make signoff`` then started from a clean clone of feba0a3
with an empty build folder at 03:09:48 on 27 Dec 2026.

Placement
---------

The floorplan database of feba0a3 has a starting utilization of 47.46% (the
floorplan check's sum; synthesized cells 1,592,755 um2 with the SRAMs).
Placement repair began at -0.615 ns on the rails of ``u_cordic_a``, as on
release 2.2 (-0.820 ns there).
Placement repair ended at -0.292 ns (-0.266 ns after the chained buffers were
removed; release 2.2: -0.155 and -0.310 ns). Global route had no overflow
(Metal2 47.7% and Metal3 48.4% used) with the clock at -1.752 ns
(``FLW-0009``; release 2.2: -1.516 ns). The worst endpoints at global route,
from ``scripts/endpoint_slack.tcl`` on a copy of ``5_1_grt.odb``, were the
rails of ``u_cordic_a`` from -1.75 ns, then the lanes' mixer registers
(``g_lane[1].u_lane/zi_sin``, ``sine_digits``) at -1.18 ns; no path of the
winner compare or the whole-line flags was among the worst 40.

ECO rounds
----------

::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -1.143, hold -0.011   setup -0.793, hold +0.050   114 new cells, 178 resized, 329 chained buffers out
   eco2   setup -1.133, hold +0.047   setup -0.828, hold +0.046
   eco3   setup -0.908, hold +0.056   setup -0.885

Both rounds start and end on the CORDIC step of ``u_cordic_a``, from its own
rail registers into ``x_rail``, ``y_rail`` and ``counter``. Read on the first
round's routed result with its extraction (the second round's
``5_0_routed_slow.spef``) at the slow corner, two weak drivers on long wires
take 2.1 ns of the worst path::

   fanout  cap (pF)  slew   delay   arrival
   5       0.118     0.749  0.835   3.199 ^ u_reduce/u_cordic_a/y_rail[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1       0.094     1.416  1.230   4.801 ^ u_reduce/u_cordic_a/_3944_/Y (sg13g2_o21ai_1)
                                   10.031 v u_reduce/u_cordic_a/x_rail[23]$_DFF_P_/D
                                   -1.133   slack (VIOLATED)

The rounds' repair reads these nets on placement estimates, and the fix
stage's rules for cells that drive long wires (a larger size, or a buffer next
to a cell that has none, from 0.02 pF) are the ones that reach them.

The fix stage began on the third round's result at about 06:05. Its first
edits put buffers after the weak drivers of that path, ``_3944_`` among them
(0.0936 pF), and after ``u_cordic_a/_3898_`` (0.1005 pF). On its own timing
(placement estimates for its new nets) it then read::

   ECO fix: sizing pass 1, 35 endpoints short of 0.1 ns, worst -0.959 -> -0.789, 36 of 140 cells made larger
   ECO fix: sizing pass 5, 29 endpoints short of 0.1 ns, worst -0.722 -> -0.722, 0 of 84 cells made larger
   ECO fix: 60 cells made larger on short setup paths
   ECO fix: 11 registers short of setup given a later clock, 26 buffers
   ECO fix: u_reduce/select_a_i[23]$_DFF_P_ launches short paths; its clock pin moves to clknet_4_10_0_u_reduce\/select_clk, 0.143 ns earlier, worst -0.694 -> -0.668

so this layout will not close setup with the present fix rounds: about 0.67
ns are missing on the CORDIC step of ``u_cordic_a``, against 0.598 ns that
release 2.2's first fix round made up from a better start. The CORDIC step's
wires of 0.09 to 0.12 pF inside one unit point at its cells being spread over
the die at placement. The session that ran this record ended with the fix
stage still running, so the fix rounds, the final database, the hand-off
views and the sign-off of this layout are not recorded. Its build folder did
not survive to the next session.

Placement of the CORDIC step
----------------------------

``make grt`` from a clean clone of 739e8ec (RTL of feba0a3) rebuilt the same
stages to global route, with the same figures (placement repair -0.292 ns,
global route -1.752 ns). Its cells are not spread over the die: the middle
80% of ``u_cordic_a``'s 4,228 cells lie within x 1,511 to 1,755 um and y 782
to 1,104 um, but the unit wraps round the west end of the upper delay-line
SRAM (x 1,602.7 to 2,199.1, y 820.3 to 939.0). 455 of its cells (4,130 um2)
sat in the 100 um gap between the two delay-line SRAMs, with the low bits of
``y_rail`` there and ``x_rail`` and the high bits of ``y_rail`` above the
SRAM. 54 of its nets cross the SRAM on the placement estimate, which takes
them straight across, while Metal2 to Metal4 are blocked over the SRAM and
the router goes round it. The worst path at global route, re-timed on a copy
of ``5_1_grt.odb``::

    6  0.111  0.580  0.744  3.116 v u_cordic_a/y_rail[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   y 790
    4  0.107  0.350  0.289  8.034 ^ u_cordic_a/_6333_/Y (sg13g2_nand2_2)                 (1748,964) to (1736,786)
                                  -1.752 slack
   net _2263_: 0.036 pF estimated, 0.100 pF at global route

A soft blockage over the west third of the gap, a ``CAP_MARGIN`` of 60 for
repair and a ``SLEW_MARGIN`` of 50 (each added after the run before showed
the next worst path) gave, on the same RTL::

                                        baseline   blockage   + CAP_MARGIN   + SLEW_MARGIN
   placement repair WNS / TNS (ns)      -0.292 / -2.973   -0.048 / -0.048   +0.060 / 0   +0.060 / 0
   u_cordic_a at 3_place.odb (ns)       -0.269     +0.034     +0.077         +0.073
   clock-tree repair, setup / hold      -0.282 / +0.080   +0.101 / +0.080   +0.075 / +0.081   +0.055 / +0.080
   global route WNS (FLW-0009)          -1.752     -1.360     -1.247         -1.342
   global route TNS                     -662.8     -584.1     -573.0         -548.5
   u_cordic_a at global route           -1.084 (31 endpoints) in the last run, -1.752 (65) before
   slew / capacitance misses at grt     0 / 1      4 / 1      2 / 0          0 / 0

With the blockage 48 of the unit's cells are left in the gap and no net
crosses the SRAM; the worst path at global route is now in the power chain's
squares (logic depth), with the lanes, both loop filters and ``u_cordic_b``
within 0.35 ns of it. Repair adds 1,833 buffers (+1.0% area) against 1,399.
These runs stopped at global route. The floorplan check passes at 47.46%; its
channel item now counts two soft blockages, so it would still pass if the
lane channel's blockage went missing, which is listed as a weakness of that
check. Commit ef0e440 takes the three settings into the flow.

Layout of c5e4e5a
-----------------

``make signoff`` started from a clean clone of ef0e440 (RTL of c5e4e5a) at
16:54 on 27 Dec 2026. Its build folder kept the synthesized netlist of an
earlier ``make grt`` from a clean clone of c5e4e5a in the same folder (16:23
to 16:26), whose synthesis inputs are the same, and ran every later stage.
Its starting utilization is 47.411%.

.. list-table:: Stage times (UTC)
   :header-rows: 1

   * - stage
     - finished
   * - synthesis (of c5e4e5a, started 16:23)
     - 16:26
   * - floorplan, power grid, scan (started 16:54)
     - 16:54
   * - placement
     - 17:05
   * - clock tree
     - 17:13
   * - global route
     - 17:16
   * - detailed route
     - 17:54
   * - ECO rounds 1, 2, 3
     - 18:16, 18:28, 18:42
   * - fix rounds 1, 2
     - 18:54, 19:06
   * - final, hand-off
     - 19:11, 19:14
   * - sign-off command
     - 20:02
   * - own scripts, hand-off check
     - 20:09

Placement repair ended at -0.017 ns (-0.019 ns after the chained buffers were
removed), the clock tree's repair at -0.050 ns with hold +0.080 ns, and global
route had no overflow (Metal2 47.5%, Metal3 48.0%) with the clock at -1.338 ns
(``FLW-0009``; the same flow gave -1.342 ns on feba0a3's RTL and release 2.2
-1.516 ns). The rounds read, on the extraction of the previous result before
their repair and on estimates after it::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -0.407, hold -0.140   setup -0.103, hold +0.051
   eco2   setup -0.228, hold +0.048   setup -0.216, hold +0.050
   eco3   setup -0.221, hold +0.046   setup -0.221, hold +0.050
   fix    setup -0.221, hold +0.049   setup +0.073, hold +0.050
   fix2   setup -0.004, hold +0.050   setup +0.024, hold +0.050

The feba0a3 layout's rounds had ended at -0.79 to -0.89 ns on the CORDIC
step; here the step of ``u_cordic_a`` and ``u_cordic_b`` and the lock counter
are what the fix rounds give later clocks.


Sign-off
--------

The sign-off command in that run ended in **SIGNOFF PASS** (29 passed; not
applicable: frozen, rebuilt, levels, faults, record)::

   PASS  slack        30 of 30 items passed, 173 s
   PASS  drc          3 of 3 items passed, 2346 s
   PASS  mutants      2 of 2 items passed, 1282 s
   figures: ... synth_cells=97510 ... cell_area_um2=1.3988e+06 ... power_mw=111.58
            period_ns=7.142 setup_slack_ns=0.02185 hold_slack_ns=0.050245
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.022 ns at the slow corner in the func mode (+1.250 ns typical,
+1.628 ns fast; shift +16.286 / +17.668 / +18.426 ns), hold +0.050 ns at the
fast corner (+0.143 typical, +0.231 slow). Static IR drop is 2.44 mV (0.204%)
on VDD and 2.86 mV (0.238%) on VSS, power 111.6 mW on the workload at the
typical corner, the port registers' skew 0.382 ns at the slow corner (mean
arrival 2.072 ns) and the worst clock slew 100.1 ps. DRC ran 862 rules with no
marker, LVS passed with the SRAMs as black boxes, and the final netlist is
proved equal to the synthesized one (69 of 69 outputs, 6,845 registers,
scan_en held at 0). Coverage 100% of lines and 99.49% of branches; mutants 29
of 30 and 19 of 20, the control survivor being 91 (the new flag gate always
enabled), which the acquisition case of ac6d8ac catches. The final
utilization is 52.93%.

Own scripts and hand-off
------------------------

In the same run: scan shift PASS (8 chains of 855 or 856 flops, 3,488 shift
cycles, no mismatch), the four-state reset check PASS after 4,000 cycles, and
the clock reports complete at both corners. The network wiring ratio misses
as before: 3,624 of 21,522 nets over 1.3 against the Steiner tree at
placement (worst 252.4 on ``u_reduce/u_error_gate.enable``, a clock gate's
enable), 32 of the 2,251 nets of 100 um or more (worst 3.651). ``make
acquisition`` (23 of 320), ``make lock-runs`` (403 of 444) and ``make
lock-loss`` (656 samples and 2 replies at three lanes, 225 errors at five)
give their listed misses, so the run's make exits with an error. The
hand-off check passed every item: outline, pins, supply, cells, antenna,
Liberty at both corners (151 port arcs, worst +0.001 ns against flat timing)
and the four SDCs (280 port paths per file within 0.0001 ns of sign-off).

The run is one ``make signoff`` from a clean clone of ef0e440 whose build
folder kept only the synthesized netlist of the same inputs, from an earlier
``make grt`` of c5e4e5a in that folder. Between ef0e440 and the commit that
records it, no RTL, constraint or stage input changed; the acquisition case
of ac6d8ac adds a noise segment to the bench, which ``signoff run --only
bench,mutants`` passed on this RTL (15 of 15, mutants 29 of 30 and 20 of 20).
``make timing-runs`` and ``make timing-rtl``, which ``make signoff-scripts``
runs from 247ecd1, were not part of this run; they ran on the same model and
RTL before it (``runs/timing_loop.rst``). ``signoff run --release`` was not
run.
