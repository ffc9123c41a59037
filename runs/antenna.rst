Antenna check with a stricter deck
==================================

The kit's KLayout antenna deck lets a gate count a protection diode that only a
higher metal joins, so a net whose lower metal charges the gate before that
metal is made passes it. ``signoff``'s antenna item and the flow's
``check_antennas`` were the project's antenna checks so far. This record runs a
stricter copy of the kit's deck, in which no gate counts any diode
(``scripts/antenna_strict.sh``; the copy is made from the kit's deck at run time
and kept outside the repository): every metal and via ratio is judged against
the limits without a diode (Ant.b, Ant.d).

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

The kit's deck and sign-off's antenna item pass both, because the strict copy
ignores every protection diode, so each is a net to read rather than a
violation by itself. Neither was read further: which of the SRAM's pin nets
the second gate belongs to, and whether either net has a diode that the kit's
deck counts, is not established.

Bad input
---------

``make antenna-strict-fails`` (``tests/faults/antenna_plate.py``: one
``sg13g2_inv_1`` with a 20 x 20 um Metal2 plate on its input, a ratio of about
1,650), 2 s::

     Ant.b_Metal2       2
     Ant.b_Metal3       2
     Ant.b_Metal4       2
     Ant.b_Metal5       2
     Ant.b_TopMetal1    2
     Ant.b_TopMetal2    2
   ANTENNA FAIL: 12 markers on 31 rules

The check is not part of ``make signoff`` (about 26 minutes); ``make
antenna-strict`` runs it on the final GDS.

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
