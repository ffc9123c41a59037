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
16:54 on 27 Dec 2026, in a build folder that kept the synthesized netlist of
c5e4e5a. Its starting utilization is 47.411%.

