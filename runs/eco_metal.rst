Release 1.1 metal-only ECO
==========================

Release 1.1 is a metal-only ECO on the final database of release 1.0
(``fix/6_final.odb``). It re-stitches the scan links that ran straight across
a delay-line SRAM and routes the pin-access stubs over the wiring ratio limit
again. Every cell, filler and decap stays where release 1.0 put it. The
stage is ``make metal`` (``eco/eco.mk``), and ``make signoff`` judges its
result under ``signoff/cpm_sync_eco.toml``.

The runs below used a rebuild of d8a7ce5 (release 1.0's design files) from an
empty build folder on 24 December, whose stage checksums are in
``runs/stage_checksums.txt``, and the ECO of the commit named with each run.

Steps
-----

1. ``eco/scan_links.tcl`` traces every chain from its scan-in port through
   buffers and delay cells, and writes each flop's Q and SCD pin positions and
   the macro outlines.
2. ``eco/flop_slack.tcl`` extracts the start database as sign-off does and
   writes the setup slack at every scan flop's Q.
3. ``eco/restitch.py`` moves chain segments, whole or reversed, while that
   lowers, in this order, new links that load a Q with under 0.3 ns of slack
   more than its old link did, links that a macro blocks (it spans the link's
   bounding box across, so no shortest rectilinear route exists), links whose
   straight line meets a macro, links that differ from the chain as built, and
   link length. Each chain keeps its first and last flop, so the scan ports'
   links stay as they are.
4. ``scripts/wiring_ratio.sh`` and ``scripts/wiring_causes.sh`` list the nets
   over 1.3 on the start database whose cause is pin access.
5. ``eco/restitch.tcl`` moves the scan inputs, destroys the wires of the
   touched nets and of the listed ones, and runs the incremental global route
   and the detailed router with the flow's settings. Antennas are only
   checked, because a diode would be a new cell, and the session stops if any
   cell was added, removed, resized or moved.
6. The flow's ``do-finish`` and ``do-gds`` write ``metal/6_final.odb`` and
   ``metal/6_final.gds``. ``make metal-links`` reads the chains back from the
   result and requires that the re-stitch would change nothing more.

Scan links
----------

On release 1.0, 28 links between two flops crossed a delay-line SRAM, 14 each
in chains 6 and 7 (their stripes lie over the SRAMs), and 25 of them were
blocked. The re-stitch moved 35 scan inputs, 18 in chain 6 and 17 in chain 7,
and left one link that crosses a macro::

   chain 6: links blocked by a macro 13 -> 0, crossing a macro 14 -> 0 (between flops 14 -> 0), 8 moves, 18 scan inputs reconnected
   chain 7: links blocked by a macro 12 -> 0, crossing a macro 15 -> 2 (between flops 14 -> 1), 7 moves, 17 scan inputs reconnected
     crossing: u_power_chain/g_square\[0\].u_square.p_sum_stage\[16\]$_DFF_P_ -> u_delay_line/slip_short\[5\]$_DFFE_PP_, 690 um

That link cannot be removed inside chain 7. The chain holds 357 flops south of
the odd SRAM (y < 601 um), all of them at x <= 1,995 um, inside the SRAMs'
span of 1,602.7 to 2,199.1 um, and 451 flops elsewhere, and the chain starts in
the south. Of all 161,007 pairs of a southern flop and another flop of the
chain, in either direction, none has a straight line clear of the SRAM, so any
order has at least one such link. The one that the re-stitch keeps is not
blocked: it runs east under the SRAM and north past its east end, which is a
shortest rectilinear route.

The links to the scan ports are left alone. Nine of them cross a macro's
outline, all unblocked: the scan-in buffers of chains 0 to 3 stand 2 um east
of lane 2's SRAM at the south edge, so a link from them to any flop further
west crosses its corner, and the last flop of chain 7 sits between the SRAMs
at their east end.

Chain lengths stay at 808 flops each, the chains keep their ports, and the
scan shift simulation passes through all eight chains with the new order
(``SCAN SHIFT PASS 8 chains, 3296 shift cycles``).

First attempt
~~~~~~~~~~~~~

The first ECO (2bd124e) let the re-stitch move the chains' end flops too, which
also took 6 port-link crossings out of chains 2 and 3. Sign-off then failed
setup at the slow corner::

   FAIL  slack        29 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.18805 ns (at least 0), u_power_chain/g_square[3].u_square.p_sum_stage[2]$_DFF_P_/Q to u_power_chain/g_square[3].u_square.out_a[9]$_SDFF_PN1_/D; 9 of 13284 endpoints miss

``p_sum_stage[2]`` had become the last flop of chain 2, so its Q also drove the
scan-out buffer 400 um away (115.9 fF, 0.73 ns slew). The re-stitch now keeps
the end flops, and step 2 guards the functional nets: 107 scan flops have less
than 0.3 ns at Q, and a new link from one of them is allowed only where it is
no more than 5 um longer than the link that the flop drove before. The
worst-slack flop of the design (``u_reduce/u_cordic_a/x_stage[4][13]``, 8 ps)
does get a new successor, because its old link went 190 um straight across the
even SRAM and was routed round it.

Routing
-------

The detailed router also routes again nets that the ECO did not touch. A run
of the same session with an empty plan on the base route (no connection
changed, no wire destroyed) changed 93 nets, 82 of them clock nets, most with
the clock tree's non-default rule: the router finds 133 violations of its own
in the loaded database and rips those nets up. On the base route, the ECO's
41 touched nets came with 95 others, 93 of them the same nets, so the re-stitch
itself disturbed 2 neighbours. The frozen check counts every one
(``nets_rerouted``); the clock tree's cells, places and sinks are unchanged.

Pin-access stubs
----------------

The largest class of nets over 1.3 on release 1.0 is pin-access stubs, 902 of
1,314 nets (``runs/wiring_ratio.rst``, "Causes of the nets over 1.3"). Their
whole excess lies in jogs outside the pins' box that the detailed router chose
when it picked access points among all its other nets, and the congestion map
shows no full GCell around them. So a metal-only change can reach this class
by routing those nets again on their own. On the first ECO's database that
alone took the class from 902 to 838 nets and all nets over 1.3 from 1,304 to
1,240, with 0 violations and no antenna, and it is part of the ECO since
279df68.

ECO run
-------

``make metal`` at 1acbf85 on the rebuild's release 1.0 database took 20 min
(12 threads for the detailed route). It moved 35 scan inputs and routed 937
nets again (35 touched by the re-stitch, 902 listed stubs)::

   ECO scan: 35 scan inputs reconnected, 35 nets touched
   ECO reroute: 902 nets listed in .../metal/reroute.txt
   ECO scan: 937 wires destroyed
   [INFO DRT-0199]   Number of violations = 214.
   [INFO DRT-0199]   Number of violations = 0.
   ECO antennas: check_antennas returned '0'
   ECO cells: 271093, none added, removed, resized or moved

.. list-table:: Nets over 1.3 by cause (``scripts/wiring_causes.sh``)
   :header-rows: 1

   * - class
     - release 1.0 (rebuild)
     - release 1.1 ECO
   * - pin-access stubs (Steiner length under 5 um)
     - 902
     - 838
   * - detours round a macro
     - 15
     - 5
   * - detours with the guide or wire outside the pins' box, no macro
     - 9
     - 9
   * - other (wire inside the pins' box)
     - 388
     - 388
   * - all, of 26,161 and 26,156 nets
     - 1,314
     - 1,240
   * - worst short net
     - 3.729
     - 3.729
   * - nets of 100 um or more over 1.3, worst
     - 15 of 1,997, 4.364
     - 5 of 1,991, 2.546

The pin-access class stays over 1.3 after its one attempt. Its 838 nets would
have to lose 0.54 um each on average, about one Metal2 pitch, and the worst
(``u_reduce/u_cordic_a/u_flip/_0357_``, 2.32 um Steiner, 8.64 um routed) did
not change.

The five long nets left over 1.3 each have pins on both sides of the even SRAM,
so no re-stitch reaches them:

.. list-table::
   :header-rows: 1

   * - net
     - ratio
     - why it crosses
   * - ``tie_share_net_sg13g2_tiehi_94``
     - 2.546
     - one tie cell above the SRAM holds the SRAM's ``A_BM[14:19]`` (its
       south edge) and two cordic resets
   * - ``tie_share_net_sg13g2_tiehi_81``
     - 1.768
     - one tie cell above the SRAM holds four resets above it and two below
   * - ``u_reduce/u_cordic_a/z_stage[2][11]``
     - 1.529
     - an antenna diode that release 1.0 put on the old scan link south of the
       SRAM is still on the net
   * - ``net27837``
     - 1.477
     - a fanout buffer tree of release 1.0's repair, loads on both sides
   * - ``net27815``
     - 1.362
     - the same

The two tie nets could be split in metal alone by moving the far pins to a
tie net on their own side, and the diode could be disconnected. Neither was
tried. The fanout trees need cells moved.

Sign-off
--------

``signoff run signoff/cpm_sync_eco.toml -j 8`` on the ECO's database (through
``make signoff-command``, 48 min, drc 2,782 s)::

   PASS  frozen       6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS cpm_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's figures are ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=231``. Of the 937 nets whose wires
the ECO destroyed, most came back on the same tracks, and the 231 include the
nets that the router routes again on any pass.

.. list-table:: Worst slack in ns, release 1.0 (clean run of v1.0) and the ECO
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup ECO
     - hold 1.0
     - hold ECO
   * - func, slow
     - +0.008
     - +0.088
     - +0.203
     - +0.212
   * - func, typical
     - +1.262
     - +1.264
     - +0.108
     - +0.114
   * - func, fast
     - +1.633
     - +1.634
     - +0.028
     - +0.028
   * - shift, slow
     - +16.338
     - +16.349
     - +0.203
     - +0.212
   * - shift, typical
     - +17.717
     - +17.723
     - +0.108
     - +0.114
   * - shift, fast
     - +18.483
     - +18.487
     - +0.028
     - +0.028

Hold in shift mode at the fast corner stays at +0.028 ns with no new cell.
DRC has 0 markers, IR drop is 2.48 mV (0.207%) on VSS, port skew 0.235 ns and
power 106.3 mW. The scan shift simulation passes through all eight chains in
the new order (``make metal-links`` found nothing more to change), and the
wiring ratio is in the section above.

``make handoff-check`` on the views built from the ECO's database, against
that sign-off run: outline, pins, supply, cells, antenna and the four
hand-off SDCs (every port path within 0.1 ps of sign-off) pass, and the
Liberty view misses at the slow corner exactly as on release 1.0 (3 of 151
arcs 21 ps from flat timing against the 20 ps tolerance; fast corner 7 ps).

Not run
-------

- One ``make signoff`` from a clean checkout of the ECO's commit: the figures
  above come from a rebuild and an ECO applied in the same build folder.
- ``signoff run`` on ``cpm_sync`` for the rebuild's start database, and
  ``signoff run --release`` on ``cpm_sync_eco``.
- The first attempt's sign-off was stopped once its setup failure was read,
  before DRC.
- ``make antenna-strict`` on the ECO's GDS.
