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

One database (third pass)
-------------------------

The script took the Steiner tree from the placed database and the routed
length from the final one, so nets that repair had split or renamed after
placement were missing (24 on the second pass's final database). Since
9978fd3 both come from the final database, whose cells stand where placement
and the later repairs put them::

   scripts/wiring_ratio.sh ROUTED_ODB TABLE [LIMIT]

Every selected net is then measured or is a fault, and a pin on an unplaced
cell is a fault too. The fault run (``tests/faults/wiring_faults.sh``) now
damages a cell's placement in place of a net's name. It has not been run yet
on a routed database of this pass.

On the flow trial's final database (flow 68b3182, RTL fa783d6), 12 s::

   nets: 26428 (26329 reduction, 99 broadcast)
   nets measured: 26428
   clock nets left out: 443
   short nets (two pins within one row height): 7471
   worst short net: 3.610 on u_reduce/u_cordic_a/_04500_
   nets with a Steiner length of 100 um or more: 1995, 7 over 1.3
   worst of them: 2.549 on u_reduce/u_cordic_a/u_y_clockwise_10.in_a\[12\]
   nets over 1.3: 1384

The 1,384 nets over 1.3, by Steiner length: 1,001 under 5 um (877 of them
two-pin nets within one row), 337 from 5 to 20 um, 33 from 20 to 100 um and 7
of 100 um or more. The large ratios of the second pass (up to 162.6) came from
measuring a net against pins that repair had moved since placement.

Long nets
~~~~~~~~~

The seven long nets over 1.3 are scan links that join a unit's flop to the next
flop of its chain in another unit (``u_y_clockwise_10.in_a[12]`` also feeds
``u_delay_line/word_even[7]/SCD``, 170 um south), and fanout trees that
repair built (``net42300``, six pins over 400 by 220 um). Their detours are
already in the global route's guides: the first net spans 17 um east to west,
and its guides hold 209 um of Metal3 and 158 um of Metal5 (horizontal layers),
as routed. So the cause lies in global routing, not in the detailed router.
Why the global router sends these nets sideways while Metal4 and Metal5 are
under 10% used was not found then; the congestion map was not read.

Pin positions answer it. On the third pass's final database (``eco/6_final.odb``
of 544ea92) the four worst long nets each join a register below the delay
line's even SRAM (``u_delay_line/u_sram_even.u_macro``, x = 1,602.7 to
2,199.1 um, y = 820.3 to 939.0 um) to a register above it, and each is a scan
link: the chain runs from a delay-line register to a CORDIC register (or the
other way) straight across the SRAM::

   net                                            pins  steiner   routed  ratio
   u_delay_line/word_even[17]                        3   202.28   768.78  3.801
     Q at (1883.7, 794.6), and2 B at (1885.3, 776.3), SCD of u_reduce/u_cordic_a/z_stage[0][60] at (1878.9, 972.5)
   u_delay_line/word_even[2]                         3   217.63   635.82  2.922
     Q at (1809.8, 790.6), SCD of u_reduce/u_cordic_a/z_stage[0][32] at (1810.3, 995.2)
   u_reduce/u_cordic_a/z_stage[0][58]                5   311.48   882.60  2.834
     Q at (1917.3, 979.6), SCD of u_delay_line/even_sample[1] at (1927.4, 795.7)
   u_reduce/u_cordic_a/u_y_counter_10.in_b[12]       6   229.73   562.98  2.451
     Q at (2055.1, 979.6), SCD of u_delay_line/word_even[34] at (2036.3, 783.5)

The Steiner tree of the placed pins crosses the SRAM, which the router can't:
the SRAM obstructs Metal1 to Metal4 and its supply stripes take Metal5, so the
wire goes round one end of the SRAM, 300 to 600 um out of its way. The cause
is the scan stitching, which orders each chain by location without regard to
macros, together with a Steiner measure that ignores blockages. A stitch that
never joins two flops on opposite sides of a macro would remove this class;
it has not been written or run.

Short nets on Metal1
~~~~~~~~~~~~~~~~~~~~

Requirement 5 allows signals on Metal1, and the flow starts at Metal2. A copy
of the flow trial's clock-tree database was routed again with Metal1 as the
lowest signal layer (global-route adjustment 0.8 on Metal1, the rest as in
``flow/fastroute.tcl``), to see whether the two-pin nets within one row route
shorter.

The run's global route put 12,303 of Metal1's 46,063 units to use (26.7%)
with no overflow, and its detailed route was stopped twice to give the machine
to other runs. The third start ran the detailed route alone from that global
route (``do-5_2_route`` of the flow trial's flow 68b3182, 3 threads at low
priority beside the release run, 3 h 01 min): 0 violations after four
iterations and antenna rounds. Measured with ``scripts/wiring_ratio.sh`` on
its ``5_2_route.odb`` against the flow trial's own ``5_2_route.odb`` (signals
from Metal2, same placement and tree):

.. list-table::
   :header-rows: 1

   * - route
     - Metal1 wire
     - nets over 1.3 (of 26,370)
     - short nets over 1.3
     - worst short net
     - long nets over 1.3 (of about 1,990)
   * - signals from Metal2 (flow trial)
     - 0 um
     - 1,386
     - 905
     - 3.610
     - 7, worst 2.549
   * - signals from Metal1
     - 21,676 um (0.6% of 3,549,151 um)
     - 1,401
     - 893
     - 4.409
     - 7, worst 2.535

The detailed router put almost nothing on Metal1, whose tracks the supply
rails and the cells' own pins fill, and the short nets kept their pin-access
jogs: 12 fewer short nets over, 27 more other nets over, and a worse worst
case. Metal1 routing is no lever for this class, and the flow keeps signals
from Metal2.
