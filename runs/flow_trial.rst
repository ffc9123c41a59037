Flow trial on the second pass's RTL
===================================

Before the third pass we ran the changed flow from a clean build folder on the
unchanged RTL of the second pass (fa783d6), so that the flow's own effects
could be read apart from the RTL's. The flow is that of commit 68b3182
(limits taken, no metal fill, row fill of every segment, shared tie cells,
wire estimates from the extraction rules, the grid without Metal4 straps, CI
through global placement). Each stage ran with the committed thread counts
(8, and 12 for detailed routing) while other jobs shared the machine.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - second pass
     - flow trial
   * - synthesis
     - not recorded
     - 1 min 57 s
   * - floorplan, grid
     - not recorded
     - 14 s
   * - placement (global, repair, legalization)
     - not recorded
     - 17 min 56 s (global 5 min 47 s, repair 10 min 58 s)
   * - clock tree and its repair
     - 47.6 min repair alone
     - 10 min 38 s
   * - global route
     - 9 min 23 s
     - 3 min 49 s
   * - detailed route with antenna rounds
     - 88.8 min
     - 42 min 2 s (main run 19 min 26 s, two antenna rounds about 19 min)
   * - ECO stage (extraction, repair, route, fill)
     - about 60 min (third run)
     - 24 min
   * - final reports and GDS
     - 12 to 15 min
     - 6 min

The stages took 1 h 47 min in all. The clock tree repair inserted 694
buffers where the second pass's inserted 1,738. The detailed router's main run
took 19 min 26 s; why it is faster than the second pass's was not isolated
(global route gave Metal4 9.9% and Metal5 8.75% of their capacity, against
10.1% and 9.5% in the second pass). The two antenna rounds after detailed routing (14 and then 4 violations, each a
pass of the router) are now avoided by diodes with a 30% margin after global
route (ff812bc), which this trial did not have yet.

Tie cells and starting utilization
----------------------------------

The floorplan now gives one tie cell to up to eight loads, in name order, and
regroups them by location after global placement::

   [INFO FLW-0931] sg13g2_tiehi: 6626 loads on 829 shared tie cells (by name)
   [INFO FLW-0931] sg13g2_tielo: 654 loads on 82 shared tie cells (by name)

The floorplan check now reads the starting utilization from the floorplan's
database, ties included. On the second pass's floorplan (7,288 tie cells) it
fails, and on the trial it passes::

   FAIL utilization: 48.81% with 7288 tie cells, target 47% +- 0.5
   PASS utilization: 47.46% of a 2268.48 x 1515.78 um core, 912 tie cells

Power grid
----------

The core grid has no Metal4 or Metal5 straps. TopMetal1 straps stand every
37.62 um for each net and tap every rail of their net through a stack of
two-cut vias (via pads 0.61 to 0.70 um wide on Metal2 to Metal4, so about two
tracks each), with small Metal3 patches that pdngen adds for minimum area.
``make place-ir`` on the placed trial (default activity, every TopMetal1 strap
a source)::

   Total power      : 7.35e-01 W
   VDD  Worstcase IR drop: 4.93e-02 V   Percentage drop : 4.56 %
   VSS  Worstcase voltage: 5.49e-02 V

The Metal4 grid of the second pass read 4.98% and 2.95% in the same estimate
(four lanes, 0.725 W). The estimate's default activity gives about 6.6 times
the workload's power (111 mW), so the drop at the workload is expected near
0.7%.

Wire estimates and buffer chains
--------------------------------

The platform's per-layer figures give Metal2 2.5 ohm/um and every placement
estimate 2.07 ohm/um, where the kit's extraction rules give 0.44 ohm/um for
Metal2 to Metal5. ``flow/layer_rc.tcl`` now takes the rules' resistance and the
sign-off RC factors per corner. Setup slack of the worst endpoint (slow corner,
``scripts/endpoint_slack.tcl``), on the trial:

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - worst setup slack (ns)
     - worst endpoint
   * - placement, placement estimate, ideal clocks
     - -0.335
     - ``u_farrow/g_rail[1].w_e3[15]``
   * - clock tree, placement estimate
     - -0.484
     - ``g_square[3].u_square.p_stage[22]``
   * - global route, global-route estimate
     - -1.701
     - same
   * - routed, the ECO's extraction at 1.12 x nominal, before repair
     - -0.941
     - same group

The global-route estimate reads 1.2 ns worse than the clock tree stage and
0.76 ns worse than the routed extraction, so repair at global route would chase
misses that routing does not have. The worst path after the tree
(``g_square[2].out_a[1]`` to ``g_square[3].p_stage[22]``) has about 50 cells
of logic and a clock 0.205 ns later at its start than at its end.

The clock tree's repair still strung buffers into chains (451 removed after
it). Repeating that repair in a scratch session on the tree's database showed
what the chains are: 58 chains of 10 to 24 ``sg13g2_buf_1``, each chain
standing at one spot (for example 24 buffers at (1393, 198) um on
``u_farrow/_02335_``), each buffer splitting loads off one net. They are
repair's load isolation, applied again on each pass to an endpoint that no
longer improves (-0.251 ns on ``w_e3[15]`` for the last 470 moves), not a
reaction to the wire model. The estimate counts no wire between the stacked
buffers, while legalization spreads them over several rows, which is why a
chain reads better in repair than after routing. Without buffering moves
(``-sequence unbuffer,sizeup,swap,clone``) the same repair stopped at
-0.439 ns against -0.251 ns, so the flow keeps buffering and removes the
chains afterwards.

Routing, ECO and finish
-----------------------

Global route: no overflow, 5,125,860 um. Detailed route: 0 violations,
3,549,020 um of wire, 673,068 vias, 111,315 decaps before routing. The ECO
stage on the routed trial read setup -0.941 ns (slow corner, extraction at
1.12 times nominal), repaired to -0.415 ns, removed 513 chained buffers
(-0.369 ns, TNS -6.98 ns) and met hold (+0.050 ns); one antenna round. It
placed 53,665 fillers, and the final gap check found nothing left::

   ECO gap fill: 0 free stretches of one site or more, 0 sites

The second pass's final stage had to fill 32,775 sites that the old row fill
missed.

Sign-off run and slack correlation
----------------------------------

A partial sign-off run on the trial's final database (placement, macros,
grid, routing, antenna, drc, lvs, power, ir, parasitics, corners, slack,
clocks, electrical; ``-j 4``) was stopped in its DRC decks after 30 minutes to
give the machine to the third pass. Before that it reported::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 19 items passed
   OPEN  slack        29 of 30 items passed
   PASS  corners      12 of 12 items passed
   PASS  grid         7 of 7 items passed

Electrical failed on five SRAM ``A_DOUT`` pins over their 0.064 pF load (up
to 0.086 pF), which repair_design leaves because a macro drives the net; the
ECO stage now buffers such outputs (6785a07). Its fanout report also lists a
repair buffer with eight loads and an antenna diode. Setup in func at the slow
corner read -0.768 ns, where the ECO stage had read -0.369 ns on its own
timing after repair. Sign-off's parasitics script showed how it scales its
corners: ``C_UNIT 1.12 PF`` at the slow corner and ``0.88`` at the fast one,
``R_UNIT 1 OHM`` at both, so the flow now scales only the capacitance
(6785a07).

``scripts/endpoint_slack.tcl`` with sign-off's own SPEF on the final database
gives -0.7677 ns at the worst endpoint, the same as sign-off's report
(-0.7676 ns). Against that reference, the same script on the trial's earlier
databases, with the new wire figures and with the second pass's (platform
values, LEF via resistance), gives (``scripts/slack_correlation.py``, worst
100 endpoints of each, compared where both lists hold the endpoint):

.. list-table:: Estimate minus sign-off slack, ns, slow corner
   :header-rows: 1

   * - stage, parasitics
     - wire figures
     - common endpoints
     - mean
     - standard deviation
     - worst estimate
   * - placement, placement estimate
     - new
     - 56
     - +0.163
     - 0.177
     - -0.335
   * - placement, placement estimate
     - second pass
     - 61
     - +0.059
     - 0.156
     - -0.501
   * - clock tree, placement estimate
     - new
     - 69
     - +0.097
     - 0.108
     - -0.484
   * - clock tree, placement estimate
     - second pass
     - 59
     - -0.031
     - 0.105
     - -0.625
   * - global route, global-route estimate
     - new
     - 48
     - -1.086
     - 0.133
     - -1.701
   * - global route, global-route estimate
     - second pass
     - 53
     - -0.832
     - 0.123
     - -1.429

With the extraction rules' resistance the estimates read about 0.1 ns better
than sign-off after the clock tree, where the platform's higher resistance had
happened to offset what the estimate leaves out (routed wires longer than the
Steiner tree, and their vias). The spread is the same. The new figures match
the extraction per micron but not per net, so a repair that aims at zero slack
on them leaves about 0.1 ns at sign-off, and the next pass needs that much
setup margin in the clock tree's repair. The global-route estimate reads about
1 ns worse than sign-off with either figures and is not used for repair.
