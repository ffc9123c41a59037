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
