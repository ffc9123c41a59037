Network wiring ratio
====================

Requirement 6 limits the routed length of every net of the reduction network
and of the power-chain broadcast to 1.3 times its Steiner-tree length at
placement. ``scripts/wiring_ratio.sh`` runs ``scripts/wiring_ratio.tcl`` in
OpenROAD on a placed and a routed database and writes one row per net::

   scripts/wiring_ratio.sh ROUTED_ODB TABLE [LIMIT]

The script selects the nets in each database separately and takes the union.
A net belongs to the reduction network when it has a driver or a load in
``u_reduce``, and to the broadcast when it is driven from ``u_power_chain`` and
reaches a ``g_lane[k].u_lane``. Buffers that the flow inserts have top-level
names, so we follow nets through them: the nets of a buffered connection
between two units are all selected. Clock nets are left out and counted,
because the clock tree replaces them. The Steiner length is the FLUTE tree on
the pin centers of the placed database. The routed length is the sum of the
path segments of the net's wire. A net that is missing from either database, a
net without a wire and a value that cannot be read each fail the run, and the
last line of the log is ``PASS`` or ``FAIL``. The wrapper exits 0 only when
OpenROAD exits cleanly and prints ``PASS``.

No routed database of ``cpm_sync`` exists yet, so the selection and the Steiner
lengths were run on the placed design, and the routed half on the gcd example
of OpenROAD-flow-scripts, built on ihp-sg13g2 under ``build/reports/``.

Placed cpm_sync
---------------

With the placed database given twice, every selected net has no wire, so the run
fails as it must. It took 35 s with 4 threads::

   nets: 26909 (26812 reduction, 97 broadcast)
   clock nets left out: 5 placed, 5 routed
   fault: _00_ has no routing

Of the selected nets, 12,014 have two pins and 7,351 are shorter than 5 um. The
longest reduction net is 1,517 um and the longest broadcast net 1,170 um.

The placement parasitics build a Prim-Dijkstra tree at alpha 0.3 rather than the
shortest tree, which makes the ratio more lenient. On the same nets that tree is
0.57% longer in total, 844 nets are longer, and the worst, ``window_a_i[41]``
with four pins, is 1.32 times its FLUTE length. We kept FLUTE.

Routed gcd
----------

The flat build (``OPENROAD_HIERARCHICAL=0 SWAP_ARITH_OPERATORS=``) took 6
minutes with 4 threads. Its gcd names have no unit prefixes, so every net was
selected with ``WIRING_REDUCE='*'``::

   WIRING_REDUCE='*' scripts/wiring_ratio.sh \
       build/reports/gcd_flat/results/ihp-sg13g2/gcd/base/3_place.odb \
       build/reports/gcd_flat/results/ihp-sg13g2/gcd/base/5_route.odb \
       build/reports/flat_all_route.txt

The routed length summed over all nets of that design is 11,408.25 um, and the
detailed router reports 11,408 um. The run took 1.5 s, and ``6_final.odb`` gives
the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat gcd, 5_route
     - Hierarchical gcd, 5_route and 6_final
   * - Nets selected
     - 491
     - 420
   * - Nets measured
     - 487
     - 420
   * - Missing at placement
     - 4 (``net151`` to ``net154``)
     - 0
   * - Two-pin nets within one row
     - 194
     - 176
   * - Nets over 1.3
     - 78 (44 of them two-pin in one row)
     - 58
   * - Worst ratio
     - 5.248 on ``_004_`` (1.11 um Steiner, 5.82 um routed)
     - 15.528 on ``_070_``
   * - Worst other net
     - 3.415 on ``_296_`` (5.27 um, 18.00 um)
     - 2.453 on ``net31``
   * - Result at 1.3
     - FAIL
     - FAIL
   * - Result at 16
     - not run
     - PASS (6_final)

The four nets missing at placement are buffers that repair added after
placement. These runs predate the rule for added nets below, so they failed
on them. On the flat gcd, 167 of the 487 nets route shorter than their Steiner
length, because the router connects at access points on the pin shapes while
the tree joins the pin centers.

Bad inputs
----------

``tests/faults/wiring_faults.sh PLACED ROUTED OUT_DIR`` first runs the script at
a limit of 100 to pick a measured net, then damages copies with
``tests/faults/wiring_damage.tcl`` and expects a failure with the right message
from each. Every case was caught on both gcd builds (7 s each). The reference
run passes on the hierarchical build and fails on the flat one for the four
missing nets.

.. list-table::
   :header-rows: 1

   * - Case
     - Message
   * - limit 1.0
     - ``nets over 1.0: 259``
   * - net renamed in the routed database
     - ``_070_ is missing in the routed database``
   * - wire of that net removed
     - ``_070_ has no routing``
   * - routed database cut to 200 kB
     - ``cannot load ... odb file ... is invalid``
   * - placed database absent
     - ``cannot read ...``

An earlier version freed the wire decoder after each net, and OpenROAD aborted
with a double free. The wrapper reported ``FAIL (exit status 134)``, which is
how a crash is meant to end.

Open points
-----------

- Short nets are reported and counted, never dropped. A floor is common in
  wiring checks of this kind, for example judging nets under about 10 um by
  their absolute detour instead of the ratio, because a single pin-access jog
  doubles a 1 um net. No floor is applied, and the choice is open.
- Repair after placement (clock tree repair, hold buffers) creates and splits
  nets. A selected net that exists only in the routed database is now measured
  against the Steiner tree of its own pins at their placed positions in that
  database, and is marked ``added`` in the table. A net that is selected at
  placement and missing after routing still fails. The fault cases were run
  again after this change and all five were still caught.
- The decoder's junction branch is untested, because the detailed router writes
  every segment as a new path.
- The broadcast selection has only been seen on the placed ``cpm_sync``, and
  its run time on a routed ``cpm_sync`` is not known.
