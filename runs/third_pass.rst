Third full pass
===============

The third pass takes the shorter squarer, lane, interpolator and CORDIC stages
(``runs/rtl_timing.rst``) and the flow of the flow trial (``runs/flow_trial.rst``)
with sign-off's capacitance-only corner factors, buffers at SRAM outputs over
their load and 150 ps of setup margin in the ECO stage. It ran from a clean
build folder at commit 544ea92 (RTL 541e46e), each stage with the committed
thread counts while other jobs shared the machine. Slack in ns at the slow
corner for setup and the fast corner for hold.

A first start without the new CORDIC (6785a07) reached detailed routing and was
stopped when the CORDIC change was ready. Its figures are in the table below
as "third pass, first start".

Floorplan and placement
-----------------------

The netlist starts the frozen outline at 46.85% (FLW-0903), and with its 931
shared tie cells at 47.05%, which the floorplan check passes::

   PASS utilization: 47.05% of a 2268.48 x 1515.78 um core, 931 tie cells

Placement repair started at -1.096 ns (TNS -299 ns, 1,023 endpoints) and
stopped at -0.089 ns on ``u_timing_filter/integral[31]`` with ideal clocks,
removing 26 chained buffers. The first start, without the new CORDIC, had
reached +0.011 ns.

Clock tree
----------

The tree and its repair took 2 min 40 s. Before repair the built tree read
-0.735 ns; the repair inserted 64 buffers and 217 hold buffers, resized 34
cells and removed 34 chained buffers, and stopped at::

   setup -0.141 ns (3 endpoints, u_timing_filter/integral[31]), hold +0.081 ns

The timing loop filter's gain products are now the deepest logic of the design
(about 5.45 ns in the synthesized netlist), and the interval register into
them was not among the stages shortened.

Global route
------------

6 min 54 s in the first start and 5 min in this one, no overflow::

   Metal2  45.44%   Metal3  45.18%   Metal4  9.44%   Metal5  8.32%

The diodes with a 30% antenna margin after global route (ff812bc) did not
avoid the rounds after detailed routing: the first start still had 11 antenna
violations after its main detailed route.

Detailed route
--------------

46 min 26 s with 12 threads on a shared machine: the main run to 0 violations
in about 31 minutes, then two antenna rounds (8, then 2 violations). Wire
length 3,444,786 um, 648,334 vias.

ECO stage
---------

22.5 minutes from extraction to the written database. On its own extraction
(sign-off's factors, capacitance only) and timing::

   ECO before repair:          setup -1.175 ns (u_delay_line/sram_wrapped), TNS -18.43; hold +0.030
   ECO after electrical repair: 29 pins over a limit before, 11 after
   ECO after setup repair:     setup -0.194 ns, TNS -0.70
   ECO after hold repair:      hold +0.051 ns
   ECO: 11 buffers put at macro inputs over their slew limit
   ECO: 0 buffers put at macro outputs over their load limit
   ECO chains: 132 chained repair buffers removed
   ECO after removing buffer chains: setup -0.182 ns, 0 pins over a limit

140 new and 113 resized cells, 429 wires destroyed and routed again, one
antenna round. The final stage's gap check found no free site::

   ECO gap fill: 0 free stretches of one site or more, 0 sites

The final stage (reports and GDS) took 6 minutes. From synthesis to GDS the
pass took 1 h 34 min (00:39 to 02:13), on a machine that also ran a second
flow and several unit syntheses for most of that time.

Second ECO round
----------------

Sign-off read -0.902 ns on the first round's result where the round had read
-0.182 ns (``runs/signoff.rst``). The stage ``eco2`` (09fa7c1, run on the third
pass's build as commit 69cfff8 of the branch ``pass3``, which is 544ea92 with
that change) repeats the extraction and repair on the first round's routed
database. Its extraction read exactly sign-off's figure before repair::

   ECO before repair:              setup -0.902 ns, TNS -3.163
   ECO after setup repair:         setup -0.188 ns
   ECO after removing buffer chains: setup -0.175 ns
   ECO cells: 23 new, 28 resized; 96 wires destroyed and routed again; one antenna round

It took 23.5 minutes, and the final stage 6.5. A partial sign-off run on the
result (``signoff run --only parasitics,corners,slack,electrical -j 12``, 102 s)
read:

.. list-table:: Slack by mode and corner, ns, after the second ECO round
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - -0.391 / +0.193
     - +1.362 / +0.135
     - +1.739 / +0.051
   * - shift
     - +16.319 / +0.193
     - +17.724 / +0.135
     - +18.530 / +0.051

30 of 13,308 endpoints miss (TNS -3.10 ns). The worst path still ends at
``u_delay_line/sram_wrapped`` (now from ``input_count[0]``), then a lane's
mixer (``zi_sin[21]``) and the timing loop filter's ``integral[31]``, whose
gain products 0338669 shortens for the next pass. Electrical passed. drc, lvs
and the other checks were not run again on this database.
