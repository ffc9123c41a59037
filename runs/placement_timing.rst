Placed timing at the slow corner
================================

These runs judge the full design at placement, before the clock tree, with
ideal clocks, the functional SDC, 5% derates and 0.21 ns of setup
uncertainty. Slack comes from OpenROAD's placement parasitics
(``estimate_parasitics -placement``) at the slow corner. The scripts are the
flow's own (``make place``) plus a scratch repair pass (``repair_design`` and
``repair_timing`` on the placed database), which the flow does not yet run at
this stage.

First placement
---------------

The first placement (four lanes, commit 2674aa2's RTL, placement density
0.55, timing-driven placement off) read::

   wns max -6.01
   tns max -14063.29

The worst path ran from the lane's cycle-parity bit through a chain of
``sg13g2_buf_1`` cells (0.6 to 0.9 ns each, fanout 96) into the window adder.
The repair pass brought it to::

   wns max -3.26
   tns max -9739.48

and left the worst endpoints in the CORDIC (a 26-bit ripple adder of NAND
gates, about 4.3 ns, followed by a second adder), the lane NCO table and
mixer, the east port and the power chain, all near -3.2 ns. About one in
eight failing endpoints was a scan-enable pin: the flow leaves ``scan_en``
free so that shift paths get hold repair, and its 3.6 ns functional input
delay then reaches some 6,000 scan multiplexers within the 7.142 ns clock.

The same RTL synthesized at three lanes meets the clock by 0.30 ns on the
synthesized netlist with ideal wires, so the loss comes from placement. The
flow's synthesis with ABC's delay script instead of its area script gave
116,308 cells and -2.61 ns on the same ideal wires, so the area script stays.

Timing-driven placement
-----------------------

With three lanes, timing-driven global placement and a placement density of
0.65 (from 0.55), the placed design read::

   wns max -2.03
   tns max -352.74

The same settings in ``make ci`` gave the same figures (``make
place-timing``)::

   worst slack max -2.032
   tns max -352.742
   worst slack min -0.519
   tns min -71.792

Of the 593 failing endpoints, 406 are in the reduction, at the winner compare
and select (E21). Its worst path is a score sum, a 26-bit compare and the
select's fanout, about 8.6 ns in all. The hold misses at the fast corner are
SRAM inputs before the clock tree and hold repair.

A scratch ``repair_timing`` on this database had made no progress on the first
endpoint after 30 minutes and was stopped, so repaired figures for three lanes
are not available.

The picture in the README shows the cause of the placement loss: the units
spread across the core without regard to the planned bands, so the Farrow and
power chain sit south of the center, the loop filters at the west edge and the
east port in the middle. Region guides by unit are the next flow change, and
the E21 stage is the next RTL change.

Deep stages in the reduction
----------------------------

The next runs went after the reduction, with placement now repairing setup
before legalization (``flow/place_repair.tcl``, ``repair_timing -setup`` on
placement parasitics). Slack is quoted before that repair unless stated.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - worst stage
     - WNS
     - TNS
   * - 46d19f9, E21 compare as carry-save rows and a prefix sign
     - not kept
     - CORDIC stage 4
     - -1.379
     - -185.7
   * - 5f83a2a, CORDIC sums as Kogge-Stone functions
     - 95,286
     - CORDIC stage 4
     - -2.376
     - -301.1
   * - 6984bc8, CORDIC kept apart, both directions of every iteration added
     - 97,687
     - lane window adder
     - -0.598
     - -44.0

The repair on 46d19f9 had only reached -1.03 ns after some 700 moves and was
stopped, as was the run on 5f83a2a. On both, the worst path ran through about
30 NAND stages per adder in the CORDIC, so the prefix adders of 5f83a2a came
out of synthesis as chains again. ABC's area script maps for delay and then
recovers area on every path up to the delay of the slowest path in the same
module, and in the reduction that slowest path was the CORDIC's first stage.
On ideal wires 5f83a2a read -0.064 ns in the reduction against +0.301 ns before,
so the relaxed chains only showed once wires were added.

Three experiments on synthesis alone decided the fix (slack with ideal wires
on ``1_synth.odb``):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - worst slack
     - outcome
   * - Yosys ``-booth`` on 46d19f9's parent RTL
     - 89,912
     - -0.140 (reduction), -0.138 (Farrow)
     - rejected, slower Farrow and filters
   * - ABC target 4,800 ps and 5,600 ps instead of 7,142 ps
     - 95,286
     - unchanged
     - the area script ignores the target
   * - CORDIC kept as a module, adders kept as modules too
     - 100,856
     - +0.167
     - rejected, above signoff's 99,000-cell size bar
   * - CORDIC kept as a module (6984bc8 also adds both directions)
     - 95,218
     - +0.187
     - taken

With 6984bc8 the placement-stage repair brought the design to -0.232 ns (TNS
-1.18 ns, 43 endpoints). Legalization then left ``make place-timing`` at::

   worst slack max -0.744
   tns max -4.420
   worst slack min -0.559
   tns min -71.332

The worst path is a lane's window adder, behind a string of about 40
``sg13g2_buf_1`` cells that the repair had inserted one after another
(``rebuffer*``). Removing every repair buffer that drives or follows another
one (541 of 868) gave, on the same database::

   worst slack max -0.234
   tns max -3.414

The clock tree stage now does this before its own repair
(``flow/post_cts.tcl``). Placement itself still writes the database with the
chains, so the placed figure of record is -0.744 ns after legalization, or
-0.234 ns once the chains are out. Moving the removal into the placement stage
is the next flow change. The hold figure is before the clock tree and hold
repair.

Buffer chains removed in placement
----------------------------------

The placement stage now removes the chained repair buffers itself, right after
its repair (``flow/place_repair.tcl`` with ``flow/chain_buffers.tcl``), and the
clock tree stage does it before and after its own repair. Rerun from the
frozen outline of 49f4ca7 with this change (``make place``, RTL 6984bc8)::

   Chained repair buffers: 541
   [INFO RSZ-0026] Removed 547 buffers.
   worst slack max -0.232
   tns max -2.527

and after legalization (``make place-timing``)::

   worst slack max -0.218
   tns max -2.843
   worst slack min -0.555
   tns min -71.125

This is within the goal of -0.36 ns at placement. ``make check-floorplan``
and ``signoff run --early`` passed on this database. The routed pass of
``runs/routing.rst`` still comes from the earlier placement.
