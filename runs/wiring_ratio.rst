Network wiring ratio
====================

Requirement 6 limits the routed length of every net of the reduction network
and of the power-chain broadcast to 1.3 times its Steiner-tree length at
placement. ``scripts/wiring_ratio.sh`` runs ``scripts/wiring_ratio.tcl`` in
OpenROAD on the placed and the routed database and writes one row per placed
net::

   scripts/wiring_ratio.sh PLACED_ODB ROUTED_ODB TABLE [LIMIT]

The placed database is ``3_place.odb``, taken after detailed placement and the
placement stage's repair and before the clock tree, and the nets are selected
there. A net belongs to the reduction network when it has a driver or a load in
``u_reduce``, and to the broadcast when it is driven from ``u_power_chain`` and
reaches a ``g_lane[k].u_lane``. Buffers that the flow inserts have top-level
names, so we follow nets through them: the nets of a buffered connection
between two units are all selected. Clock nets are left out and counted,
because the clock tree replaces them. The Steiner length is the FLUTE tree on
the pin centers in the placed database. The routed length is the sum of the
path segments of the wires that the net became in the routed database, found
as described below. A net that cannot be mapped, a routed net without a wire
and a value that cannot be read each fail the run, and the last line of the
log is ``PASS`` or ``FAIL``. The wrapper exits 0 only when OpenROAD exits
cleanly and prints ``PASS``.

Release 2.0
-----------

On release 2.0's final database (``fix/6_final.odb`` of the run in
``runs/release_2.rst``) against its ``base/3_place.odb``, ``make
wiring-causes`` at commit 083dc54::

   placed nets: 29154 (29027 reduction, 127 broadcast), 29153 nets after joining through removed buffers
   cells added after placement: 164602 (3271 buffers, inverters or delay cells); removed: 1 (1 buffers)
   nets as placed: 29055; split by added cells: 97 (into 201 routed nets); merged through removed buffers: 1 (from 2 placed nets); renamed: 0
   loads reached on the other input of the same cell after an input swap: 12
   nets that cannot be mapped: 0
   nets with a Steiner length of 100 um or more: 2302, 7 over 1.3
   worst ratio: 234.462 on u_reduce/u_error_gate.enable
   nets over 1.3: 4449

     measure                      network      nets   over    worst 100um+   over    worst
     placed tree, routed pieces   reduction   29026   4440  234.462   2211      7    2.197
     placed tree, routed pieces   broadcast     127      9    4.479     91      0    1.241
     routed database alone        reduction   29111   1492    4.576   2235      3    2.197
     routed database alone        broadcast     128      0    1.195     92      0    1.195

The requirement's figure is 4,449 nets over 1.3, three times the 1,492 that
the final database's own pins give. The largest ratios are short nets whose
cells moved after placement: the enable of the error stage's clock gate is
1.90 um at placement and 444.5 um routed, because the clock tree stage moved
the gate next to its registers. By cause (``wiring_causes.sh``)::

   class        nets  excess_um
   pin_access   2459     6493.2
   macro           3     1215.0
   congestion    783    10294.1
   other        1204     5241.4

The causes script has no class of its own for cells moved after placement, so
such nets fall into the pin-access and congestion classes by their length.
Of the 7 long nets over 1.3, three go round the even SRAM (the shared tie net
``tie_share_net_sg13g2_tielo_22`` at 2.197 and the repair nets ``net30344``
and ``net30383`` at 2.012 and 1.551), and four lie between 1.306 and 1.402: a
second shared tie net, two nets that repair split (``net29433``,
``winner_offset[12]``) and the repair net ``net29206``.

Release 2.2
-----------

On release 2.2's signed-off database (``fix2/6_final.odb`` of the run in
``runs/release_2_2.rst``) against its ``base/3_place.odb``, ``make
wiring-causes`` at commit 3e98db3 gave the figures of the sign-off run (3,477
of 20,685 over, 1,151 on the database's own pins) and these causes::

   class        nets  excess_um
   pin_access   1906     5055.5
   macro          14     4698.9
   congestion    588    10329.4
   other         969     5698.1

The classes hold about the same shares of the nets over as on release 2.0
(20,685 nets measured against 29,153). The largest ratio is again a clock
gate's enable (``u_reduce/u_magnitude_gate.enable``, 4.50 um at placement and
328.38 um routed). The script was not run on release 2.1.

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

Placed nets on the routed database
----------------------------------

Repair after placement changes the nets. The clock tree stage, the three ECO
rounds and the fix stage add buffers, inverters and delay cells (hold repair,
rebuffering, SRAM output buffers), resize cells and take out chained repair
buffers. Cells that exist in both databases keep their instance names while
net names can change, so we map each placed net by its pins:

- A cell found only in the routed database was added after placement. When it
  is a buffer, inverter or delay cell (one signal input and one signal
  output), the net is followed through it, and the routed lengths of all the
  nets reached from the placed driver are summed. A net that a hold buffer
  split is thus one row, judged against its placed tree, and the way to the
  buffer and back counts.
- A buffer found only in the placed database was removed, which joined its
  input and output nets. Those placed nets form one row, judged against the
  Steiner tree of their remaining pins at the placed positions. The removed
  buffer's own pins are left out, because no routed wire goes to them.
- Repair swaps the inputs of commutative cells. A load that now sits on
  another input of the same cell still counts as reached, and the log counts
  such loads.
- Otherwise the routed nets must reach every load of the placed net and no
  other pin that existed at placement. A load that ends on another routed net,
  a pin that was on another net at placement (a re-stitched scan link, for
  example), an added cell other than a repeater on the net, and a removed cell
  other than a buffer each make the net a mapping fault. These are listed by
  name in the log, and the run fails.

The table's ``note`` marks rows that are ``split``, ``merged`` or ``renamed``,
and its last column names the routed nets that were summed. The log reports the
counts over the limit, the worst ratio and the nets of 100 um or more for each
network.

Beside this, the log gives the figure of the third pass under the name "routed
database alone", with the tree and the length both taken from the routed nets
and their pins where repair left them. It judges a split net as separate short
nets against their new pins, which understates the detour, so it decides
nothing.

``tests/faults/wiring_faults.sh PLACED_ODB ROUTED_ODB OUT_DIR`` (part of
``make signoff-faults``) picks a net within 1.3 from a reference run at a
limit of 100 and expects the ratio to fail, for the reason given, on each of
these inputs:

.. list-table::
   :header-rows: 1

   * - case
     - expected message
   * - limit 1.0
     - ``nets over 1.0: ...``
   * - the net's driver unplaced in the placed database
     - ``... is not placed``
   * - a load pin of the net disconnected in the placed database
     - ``mapping fault: ... which was on no net at placement``
   * - the wire of its first routed net replaced by a straight run of 200
       times its Steiner length
     - one more net over 100 than the reference
   * - that wire removed
     - ``... has no routing ...``
   * - the routed database cut to 200 kB
     - ``cannot load ...``
   * - no placed database
     - ``cannot read ...``

Causes of the nets over 1.3
---------------------------

``scripts/wiring_causes.sh`` runs ``scripts/wiring_causes.tcl`` in OpenROAD on the
placed and the routed database, the ratio table that ``scripts/wiring_ratio.sh``
wrote for them and the global router's ``route.guide``, and puts every net over
the limit into one of four classes::

   scripts/wiring_causes.sh PLACED_ODB ROUTED_ODB RATIO_TABLE GUIDES TABLE [LIMIT]
   make wiring-causes CAUSES_PLACED=... CAUSES_ODB=... CAUSES_GUIDES=... CAUSES_OUT=...

The make target runs the ratio first and keeps its table, since the ratio fails
whenever a net is over. The classes are tried in this order:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - ``pin_access``
     - Steiner length under 5 um
   * - ``macro``
     - an edge of the Steiner tree crosses an SRAM or a routing blockage, or
       the pins' box overlaps one and the wire leaves the box
   * - ``congestion``
     - the wire leaves the pins' box, or its guide leaves the box's GCells by
       more than one GCell, with no macro in the way
   * - ``other``
     - the wire stays within the box

A wire leaves the box when it gets more than one row height (3.78 um) away
from it. Within a row the router may take any of the row's tracks, so the wire
of two pins in one row can lie up to half a row off their centres. Macro
outlines are shrunk by the same margin, because an SRAM pin sits just inside
its outline. The pins' box and the tree are those of the placed pins, and the
wire is that of all the routed nets of the row. For each net the script
reports the excess over the Steiner length, the length the net would have to
lose to pass (routed length minus 1.3 times the Steiner length), the part of
the wire outside the box (the length saved if every segment's ends were pulled
into the box), wire drawn against the layer's preferred direction, and the
guide's length from GCell centre to GCell centre. Each routed net's guide is held against that net's own routed pins. A
guide that misses one of them belongs to an older connection, and the row is
then counted without a guide.

The congestion figures come from the GCell grid that the global router keeps in
the database, with capacity and usage per GCell and layer. The usage includes
blockages and the layer adjustments of ``flow/fastroute.tcl``, so a GCell over an
SRAM is full with no net in it. A layer is at capacity in a GCell when its usage
has reached its capacity, and a GCell is full when the layers of one direction
have no track left. The script gives both for the GCells under the boxes of
each class and for the GCells that the wires cross outside their boxes.

A net over the limit that is missing from the placed database, cannot be mapped
onto the routed one as the ratio maps it, has a routed net without a wire, or
whose routed nets or lengths differ from the table fails the run, as does a
table or guide line that does not read. A row that the ratio could not measure
(an unmapped net, for example) is counted and fails the run once the other
rows are classified. The table rounds ratios to three places, so rows at 1.300
are measured again from the database, and the count must then agree with the
ratio's log.

Runs
~~~~

Both databases come from a rebuild of d8a7ce5, and the script was run at
5fdf3a3 with 2 threads. The routed base (``base/5_route.odb``) carries the map
of the base global route, and the release database (``fix/6_final.odb``) carries
that of the fix stage's incremental global route. The guides are those of the
base global route in both runs, because the ECO stages write none. Every guide
of a net over the limit still reaches all of its pins on the release database.
The ratio on the release database gave the released figures, 1,314 of 26,161
nets over and 15 of the 1,997 nets of 100 um or more. Each run of the causes
took 21 s, and the ratio on the release database 17 s.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - excess (um)
     - to lose (um)
     - outside the box (um)
     - inside the box (um)
     - against the preferred direction (um)
     - routed / guide (um)
     - guide leaves
   * - pin access, base
     - 901
     - 1,177.7
     - 497.2
     - 1,303.7
     - -126.0
     - 1,426.9
     - 3,445.9 / 1,929.6
     - 0
   * - pin access, release
     - 902
     - 1,179.3
     - 497.3
     - 1,305.5
     - -126.2
     - 1,428.8
     - 3,452.5 / 1,929.6
     - 0
   * - macro, base
     - 15
     - 5,023.4
     - 3,580.2
     - 4,422.3
     - 601.0
     - 34.4
     - 9,833.9 / 9,820.8
     - 15
   * - macro, release
     - 15
     - 5,022.1
     - 3,578.9
     - 4,422.3
     - 599.8
     - 34.0
     - 9,833.0 / 9,820.8
     - 15
   * - congestion, both
     - 9
     - 128.6
     - 24.6
     - 110.8
     - 17.7
     - 19.2
     - 475.0 / 482.4
     - 2
   * - other, base
     - 390
     - 1,497.6
     - 373.2
     - 841.9
     - 655.6
     - 679.9
     - 5,245.2 / 3,996.0
     - 0
   * - other, release
     - 388
     - 1,491.6
     - 370.8
     - 835.6
     - 656.0
     - 673.7
     - 5,227.7 / 3,996.0
     - 0

The release database has one more pin-access net and two fewer in the other
class than the base. The three largest excesses of each class are the same
nets on both. On the release database:

.. list-table::
   :header-rows: 1

   * - class
     - net
     - pins
     - Steiner / routed (um)
     - ratio
     - outside the box (um)
     - guide (um)
   * - pin access
     - ``u_reduce/u_cordic_b/g_stage[2].u_stage/_0068_``
     - 3
     - 4.96 / 11.52
     - 2.321
     - 3.07
     - 7.2
   * - pin access
     - ``u_reduce/u_cordic_a/u_flip/_0357_``
     - 2
     - 2.32 / 8.64
     - 3.729
     - 6.28
     - 0
   * - pin access
     - ``u_reduce/u_cordic_b/g_stage[2].u_stage/_1136_``
     - 3
     - 3.88 / 8.40
     - 2.163
     - 4.69
     - 7.2
   * - macro
     - ``u_reduce/u_cordic_a/u_y_counter_10.in_b[3]``
     - 4
     - 191.56 / 835.98
     - 4.364
     - 640.61
     - 842.4
   * - macro
     - ``net27837``
     - 6
     - 1,077.77 / 1,592.28
     - 1.477
     - 421.53
     - 1,584.0
   * - macro
     - ``u_delay_line/word_even[20]``
     - 3
     - 253.87 / 760.38
     - 2.995
     - 502.59
     - 756.0
   * - congestion
     - ``u_reduce/u_cordic_a/y_stage[3][0]``
     - 5
     - 66.49 / 86.70
     - 1.304
     - 19.54
     - 86.4
   * - congestion
     - ``u_reduce/_03214_``
     - 4
     - 62.22 / 82.20
     - 1.321
     - 11.80
     - 86.4
   * - congestion
     - ``u_reduce/u_cordic_a/g_stage[2].u_stage/_0072_``
     - 3
     - 32.58 / 51.42
     - 1.578
     - 14.32
     - 50.4
   * - other
     - ``net27043``
     - 9
     - 80.39 / 109.08
     - 1.357
     - 0.10
     - 86.4
   * - other
     - ``tie_share_net_sg13g2_tiehi_34``
     - 9
     - 70.01 / 93.84
     - 1.340
     - 0.27
     - 64.8
   * - other
     - ``u_reduce/net20352``
     - 9
     - 34.06 / 48.96
     - 1.437
     - 5.81
     - 36.0

``_0357_`` shows the short nets' pattern. Its two pins are 2.1 um apart in one
row. The wire climbs 3.8 um on Metal2 from one access point, runs 1.9 um across
on Metal2 against its direction and comes down 2.9 um to the other pin.

All 15 nets of the macro class cross the delay line's even SRAM, and they are
the 15 long nets over 1.3. Their detours are in the guides already (4,320 um of
guide outside the boxes against 4,422 um of wire), so the global router chose
them. Nine are scan links whose only pin across the SRAM is a scan input, two
are shared tie nets (``tie_share_net_sg13g2_tiehi_94`` ties SRAM inputs under the
SRAM from a tie cell above it, ``tiehi_81`` ties resets on both sides), two are
fanout trees that repair built (``net27837``, ``net27815``) and two have functional
loads on both sides (``u_delay_line/input_count[7]``,
``u_reduce/u_cordic_a/z_stage[2][11]``).

The congestion class is small and depends on the margin. With a margin of 2 um
(``CAUSES_MARGIN=2.0``) it holds 43 nets on the release database and 44 on the
base, taken from the other class.

Congestion map
~~~~~~~~~~~~~~

Usage over capacity, and the share of GCells at capacity, per layer, on the
release database. The base map reads alike, except that Metal2 and Metal3 are at
capacity in 29.1% and 18.6% of the chip's GCells in place of 21.6% and 11.8%.

.. list-table::
   :header-rows: 1

   * - GCells
     - count
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - full
   * - chip
     - 67,521
     - 0.86, 21.6%
     - 0.73, 11.8%
     - 0.39, 12.2%
     - 0.37, 12.0%
     - 12.4%
   * - pin access, boxes
     - 999
     - 0.95, 41.1%
     - 0.79, 0.1%
     - 0.34, 0%
     - 0.30, 0%
     - 0%
   * - macro, boxes
     - 3,773
     - 0.91, 44.2%
     - 0.83, 32.0%
     - 0.53, 33.8%
     - 0.59, 31.4%
     - 33.8%
   * - macro, wire outside
     - 611
     - 0.83, 7.9%
     - 0.72, 2.6%
     - 0.43, 3.8%
     - 0.44, 2.6%
     - 6.4%
   * - congestion, boxes
     - 90
     - 0.91, 25.6%
     - 0.78, 0%
     - 0.34, 0%
     - 0.32, 0%
     - 0%
   * - congestion, wire outside
     - 53
     - 0.88, 17.0%
     - 0.74, 0%
     - 0.31, 0%
     - 0.28, 0%
     - 0%
   * - other, boxes
     - 949
     - 0.94, 31.3%
     - 0.78, 0.2%
     - 0.36, 0%
     - 0.30, 0%
     - 0%

The full GCells of the chip are those over the SRAMs, which is where the macro
class's boxes lie. Outside them no GCell under a box of a net over 1.3 is full,
and Metal4 and Metal5 are about a third used with no GCell at capacity. So the
map shows no congestion that would force a detour, and the nine nets of the
congestion class, whose guides left their boxes in only two cases, are the
detailed router's choices rather than a lack of tracks. Metal2, the layer on
which the short nets jog, is at capacity in 41% of the GCells under their boxes
on the release database against 22% over the chip. On the base the two shares
are equal (29.4% and 29.1%), so we don't read this as a cause.

Bad inputs
~~~~~~~~~~

``tests/faults/causes_faults.sh`` (``make wiring-causes-faults``) damages copies
of the inputs and expects each run to fail for the right reason. On the release
database all five cases were caught in 64 s, and on the base in 83 s:

.. list-table::
   :header-rows: 1

   * - case
     - message
   * - a ratio that does not read
     - ``line 2 of the ratio table does not read``
   * - a net renamed in the table
     - ``u_reduce/u_cordic_a/u_y_counter_10.in_b\[3\]_gone is missing in the database``
   * - a row dropped
     - ``the table holds 1313 nets over 1.3, its log 1314``
   * - guides cut to 1 MB
     - ``cut.guide ends inside a net or holds none``
   * - the net's wire removed
     - ``u_reduce/u_cordic_a/u_y_counter_10.in_b\[3\] has no routing``

What a metal-only change could reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest class by count is pin access, 902 of the 1,314 nets, 753 of them
with two pins and all with a Steiner length under 5 um (2.52 um on average).
Their excess is all outside the pins' box (1,306 um outside against 1,179 um in
all), that is in the stubs from the pin centres to the access points and in the
jogs between them, and 41% of their wire runs against the layer's direction.
The guides tell nothing about them, since 671 lie within one GCell. A
change that never moves a cell can only pick other access points or other
tracks for these wires, so the one that could reach the class is a rip-up and
re-route of these nets alone in the detailed router, with their wires routed
before the surrounding traffic. The figures say how little each net must lose.
382 are over by less than 0.25 um and 586 by less than 0.5 um, under the
0.42 um pitch of Metal3, so removing a single jog would bring them in. That
route has not been run. Against it stands the Metal1 run above, where more
access room left the class as it was, and the fact that a re-route shares Metal2
with the same neighbours as before. A floor for short nets in the
rule, as discussed under open points, would settle the class without any
change to the layout.

By length the macro class dominates. It holds 3,579 um of the 4,472 um that the
nets over 1.3 must lose together. Moving the scan inputs so that no link crosses
an SRAM reaches the nine scan links, 2,672 um of that. Reconnecting the tie
inputs on the far side of the SRAM to a tie cell on their own side would reach
the two tie nets (512 um), provided such tie cells are there. The fanout trees
and the two nets with functional loads on both sides would need cells moved.

Not run
~~~~~~~

The detailed re-route of the short nets was not tried. No metal-only ECO
database was available for these runs, so the breakdown has not been seen on
one. The guides of the release run are those of the base global route, which is
sound only while every guide reaches its net's pins, as it does here.
