Second full pass
================

RTL of fa783d6 (the lanes' window adders), flow of 6d4be50 and later, in
``build/flow``. Slack in ns, setup at the slow corner, hold at the fast one.

Why a second pass
-----------------

The first pass's sign-off setup miss (-1.972 ns) ran through 40 chained repair
buffers, which the flow now removes (6c79e11). A clock tree run on that
placement (6c79e11, chains removed) then stopped its repair at -0.393 ns on
``g_lane[1].u_lane/window_b_i[23]``, and ``make place-timing`` on the same
placement showed the path with ideal clocks at -0.195 ns through about 45 logic
levels: the lanes' three-input window add, rippled by ABC's area script. That
report is the reason for the one RTL change after freeze (fa783d6): a row of
full adders and a Kogge-Stone adder in a module that synthesis keeps. The run
was stopped during its clock tree repair.

Three flow changes came with it: the flow SDC times ``scan_en`` without a
multicycle path (2614acd), wire estimates from the clock tree on use the
technology LEF's via resistance (cc425ae), and decaps, metal fill and the ECO
stage were added (c59fa60, 6d4be50).

Synthesis
---------

99,410 cells, 93,233 counted by sign-off's size check (buffers and ties
aside; bar 99,000). The floorplan step reports, for the frozen outline::

   Outline (frozen): 93254 cells 1204228.2 um2, 5 SRAMs 421241.4 um2,
   core 2268.48 x 1515.78 um, utilization 47.27%

Placement
---------

The placement repair started at -0.874 ns (TNS -52.6 ns, 253 endpoints) on the
power chain's first squarer and removed 507 chained repair buffers at the end.
``make place-timing`` (placement parasitics; this run already estimates with the
LEF's via resistance)::

   worst slack max -0.397
   tns max -8.240
   worst slack min -0.466
   tns min -64.482

The worst paths are in the power chain: ``u_farrow/result`` into the first
squarer's Booth stage, about 40 levels. The window adders are no longer among
the five worst paths.

An experiment on a copy of the project kept ``cpm_square`` as a module of its
own in synthesis too (99,289 cells). Its placement repair started at -1.513 ns
(TNS -60.8 ns, 314 endpoints) on the same squarer, against -0.874 ns here, so
it was stopped and not taken.

Clock tree
----------

Before repair, after the SDC is read again against the built tree: -1.419 ns.
The repair (47.6 minutes) inserted 1,738 buffers and 762 hold buffers and
sized up 635 cells; 1,301 of its buffers stood in chains and were removed
again (1,355 buffers in all). On placement parasitics after the stage::

   worst slack max -0.348
   tns max -16.771
   worst slack min 0.078
   tns min 0.000

The worst endpoints are the power chain's squarers (``p_stage``), the first
CORDIC stage of the reduction (``x_stage[0]``) and the lanes' mixers
(``mi_c``, ``zi_cos``), all between -0.35 and -0.30 ns. Design area after the
stage: 1,678,211 um2 with SRAMs (49%).

Global route
------------

No timing repair (``SKIP_INCREMENTAL_REPAIR``). 563 s, no overflow on any
layer, 0 antenna violations after repair. Usage: Metal2 48.0%, Metal3 45.6%,
Metal4 10.1%, Metal5 9.5%. Wire length 5,123,930 um.

Detailed route
--------------

12 threads (``flow/threads.mk``). The first attempt filled every gap with
decaps and fillers before routing (c59fa60). It reached 0 violations after 52
minutes and then stopped in its antenna repair, which found no free site for
15 diodes (DPL-0036); its database was not written. The second attempt
(7e11c2d) places 84,205 decaps and leaves the gaps narrower than a decap free.
It took 88.8 minutes: the main run to 0 violations, then two rounds of
antenna repair, each with a detailed route over the design, to 0 antenna
violations. Wire length 3,530,916 um.

ECO stage
---------

Three runs (``runs/eco.rst``). Before any repair, the ECO's own extraction of
the routed database read setup -0.986 ns on the nominal RC (-1.717 ns at
sign-off's slow-corner RC factor), at the odd delay-line SRAM's ``A_MEN``,
whose input edge is slow, then -0.21 ns (-0.37 ns) on the power chain's
squarers; hold was met by 7 ps on the nominal RC.

- First run (flow 3b34b65): after fixing EST-0104 (fillers removed before the
  parasitics are read) the stage ran to its end; its whole sign-off run read
  setup -1.717 ns through buffer chains that the ECO's repair had strung.
- Second run (bf9caf5): chains removed; stopped in its antenna loop.
- Third run (65a850c, finished by d09cb1d): repair on sign-off's RC factors,
  chains removed, 1 antenna round, 0 routing and antenna violations; the
  final stage filled 32,775 sites that the row fill had missed. Partial
  sign-off run: setup -0.378 ns in func at the slow corner (136 endpoints),
  everything else that ran passed (``runs/signoff.rst``).
