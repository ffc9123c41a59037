Antenna check with a stricter deck
==================================

The kit's KLayout antenna deck gives a gate the higher limits of a protected
gate (Ant.e, Ant.f) as soon as any diffusion over 0.16 um2, a driver's or a
diode's, shares its net, even where only a higher metal joins that diffusion
to the gate; so a net whose lower metal charges the gate before that metal is
made passes it. ``signoff``'s antenna item and the flow's ``check_antennas``
(which reads the SRAMs' gates and wire from their LEFs) are the project's
other antenna checks. This record runs a stricter copy of the kit's deck
(``scripts/antenna_strict.sh``; the copy is made from the kit's deck at run
time and kept outside the repository): every gate is judged against the
limits without a diode (Ant.b, Ant.d), and a layer's ratio counts as zero only
where the metal up to and including that layer joins the gate to more than
0.16 um2 of diffusion. The gates and wire inside the SRAMs are read from the
GDS. The script lists each marker with the centre of its gate shape and the
cumulative ratio that its rule judges. Since f14dd0c ``make signoff`` runs it
beside the sign-off command.

Release GDS
-----------

Release run's ``fix/6_final.gds`` (``make signoff``, commit 5c2d944), the
deck made by the same edits as the script's, run by hand on 2 threads before
the script existed: 25 min 36 s, 5.9 GB peak. The script's report reader then
read that report::

   ANTENNA PASS: 0 markers on 31 rules

Every layer was read (the log's polygon counts: GatPoly 2,911,574, Metal1
5,927,404, Metal2 2,971,689, Metal3 1,284,539, Metal4 172,901, Metal5 66,448,
TopMetal1 22,812, TopVia2 and TopMetal2 none, 154 diode recognition shapes).

Release 2.0 GDS
---------------

The release run's ``fix/6_final.gds`` (``make signoff`` from a clean clone of
f9f2dde, byte for byte the database of the 302dd8b build),
``scripts/antenna_strict.sh`` on 2 threads, 30 min::

     Ant.b_Metal4       4
     Ant.b_Metal5       4
     Ant.b_TopMetal1    4
     Ant.b_TopMetal2    4
   ANTENNA FAIL: 16 markers on 31 rules

The 16 markers are two gates, each with two gate polygons, reported once for
every cumulative rule from Metal4 up. Their cumulative Metal1 to Metal4 ratio
is 200.9 and 222.5 against 200, almost all of it on Metal2 (176.7 and 123.0):

.. list-table::
   :header-rows: 1

   * - gate at (um)
     - cell
     - net
     - ratio to Metal4
   * - 1788.7, 1385.5
     - hold buffer ``g_lane[1].u_lane/sram_hold_cts_10830586`` (``sg13g2_dlygate4sd3_1``)
     - ``g_lane[1].u_lane/net27415``
     - 200.9
   * - 1904.5, 864.7
     - a gate inside the even delay-line SRAM, under its pin row
     - one of the nets on its pins near ``A_DIN[22]`` to ``A_DIN[26]``
     - 222.5

The kit's deck and sign-off's antenna item pass both. Neither was read
further: which of the SRAM's pin nets the second gate belongs to, and which
metal joins each net's driver or diode, is not established.

Bad input
---------

``make antenna-strict-fails`` (``tests/faults/antenna_plate.py``: three
``sg13g2_inv_1``, each with a 20 x 20 um Metal2 plate on its input, a ratio of
about 1,650), 2 s at f14dd0c. The inverter at x = 0 has the plate alone; the
one at x = 40 um has an ``sg13g2_antennanp`` whose pin the plate joins through
its own Via1; the one at x = 80 um has a diode that only a Metal3 strip joins.
The check marks the first and the third, each gate's two shapes on every rule
from Metal2 up, and not the second::

     Ant.b_Metal2       4
     ...
     Ant.b_TopMetal2    4
     marker Ant.b_Metal2 at (0.7, 1.0): 1654.7 (sum_m1_m2)
     marker Ant.b_Metal2 at (0.7, 2.6): 1654.7 (sum_m1_m2)
     marker Ant.b_Metal2 at (80.7, 1.0): 1654.7 (sum_m1_m2)
     marker Ant.b_Metal2 at (80.7, 2.6): 1654.7 (sum_m1_m2)
     ...
   ANTENNA FAIL: 24 markers on 31 rules

The kit's own deck, run by hand on the same GDS, marks only the first
inverter (12 markers at x = 0.7 um): it counts the third inverter's diode
for the Metal2 plate, which the diode does not join until Metal3.

Release 2.2
-----------

``make antenna-strict`` on ``fix/6_final.gds`` of the run in
``runs/release_2_2.rst`` (a7c1a72), 31 minutes::

     Ant.b_Metal4       2
     Ant.b_Metal5       2
     Ant.b_TopMetal1    2
     Ant.b_TopMetal2    2
   ANTENNA FAIL: 8 markers on 31 rules

All eight markers lie on the two gate shapes of one cell at x = 344.3 um,
y = 152.0 and 154.0 um: ``g_lane[2].u_lane/sram_hold_cts_21031639``, an
``sg13g2_dlygate4sd3_1`` of the SRAM hold repair, whose input net
``net27808`` reads a cumulative Metal1 to Metal4 ratio of 203.3 against 200
with no diode counted. The kit's deck and sign-off's antenna item pass it. As
on release 2.0, it was not read further whether the net has a diode that the
kit's deck counts. The deck was not run on release 2.1.

``make antenna-strict`` on ``fix2/6_final.gds``, the signed-off layout of
release 2.2 (0ec2d71, after the second fix round), 31 minutes, gave the same
result: 8 markers on the same two gate shapes at x = 344.3 um, y = 152.0 and
154.0 um, at a cumulative ratio of 203.3 (``sum_m1_m4``, ``has_diode`` 0 in
the report database).

Release 2.4
-----------

Release 2.4 is the layout of release 2.3's RTL (c5e4e5a) with an antenna
diode beside every SRAM input pin and every gate that an SRAM output drives
(``flow/macro_diodes.tcl``, from 7d5e15f and ce12539). The flow places 1,570
of them in the clock tree stage (1,282 SRAM input pins, clock and tied pins
included, and 288 gates); the first ECO round added 3 for pins and gates
whose diode another pin of the same net had taken, and every later round
found each pin and gate with a diode of its own, the farthest 57.7 um from its
target place. The final database holds 1,691 ``sg13g2_antennanp``, 1,573 of
them these diodes and the rest from the flow's antenna repair.

A check of release 2.3's GDS with the same counting found the SRAM pin
``u_delay_line/u_sram_even`` ``A_BIST_ADDR[0]``, on the shared tie net
``tie_share_net_sg13g2_tielo_20``, at 226 against 200 on Metal4; this
project's check was not run on release 2.3. On
release 2.4's final database the same net joins the tie cell, eight SRAM pins
of two SRAMs (``g_lane[1]`` at y = 1,408 um and the even delay-line SRAM at
y = 820 um) and eight diodes, one within 60 um of each pin.

``make antenna-strict`` inside the release run's ``make signoff`` (clean clone
of ce12539, ``runs/release_2_4.rst``) on ``fix2/6_final.gds``, 2 threads,
07:53 to 08:25 (32 min), 5.0 GB peak::

   ANTENNA PASS: 0 markers on 31 rules

Every layer was read (the log's polygon counts: GatPoly 2,924,120, Metal1
5,981,746, Metal2 3,010,421, Metal3 1,311,932, Metal4 181,308, Metal5 68,692,
TopMetal1 22,812; 3,382 diode recognition shapes).
