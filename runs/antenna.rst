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
