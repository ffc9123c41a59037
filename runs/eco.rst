ECO stage on the routed database
================================

``make eco`` (``flow/eco_extract.tcl``, ``flow/eco.tcl``, settings in
``flow/eco.mk``) takes the routed database of the base variant, repairs what
the routed extraction shows, routes the changes incrementally and writes
``5_route.odb`` of the flow variant ``eco``. The flow's own finishing steps
(density fill, final report, GDS) then run on that variant, and sign-off reads
``results/ihp-sg13g2/cpm_sync/eco/6_final.*``.

Steps
-----

1. A session of its own extracts the routed database with the kit's OpenRCX
   rules and the per-cut via resistance that sign-off's extraction uses, and
   writes a SPEF. (Extraction drops the router's patches from the database in
   memory, so the ECO session never extracts.)
2. The ECO session removes fillers and decaps, then reads that SPEF for the
   slow and the fast corner and the flow SDC again against the routed clock
   tree.
3. ``repair_design`` (10% slew and capacitance margin), setup repair (50 ps
   margin, no pin swaps, no buffer removal), hold repair (50 ps margin).
4. A buffer beside each macro input that still misses its slew limit. Then
   every buffer that this stage's setup repair inserted and that drives or
   follows another such buffer is taken out (``flow/eco_chains.tcl``).
5. Every cell that existed before and keeps its master is LOCKED while the new
   and resized cells are legalised, so nothing else moves.
6. The wires of every net whose pin list changed, or that touches a new,
   resized or moved cell, are destroyed. Decaps go back to their old places
   where no changed cell stands.
7. Incremental global route, detailed route, antenna repair with detailed
   route, then filler cells in every free site.

Trial on the first pass's routed database
-----------------------------------------

Run on a scratch copy of ``5_route.odb`` of the first full pass (flow
3fc70b0, RTL 6984bc8), with setup repair cut to 60 iterations to try the
mechanics in reasonable time. Slack is from the routed extraction, before the
repair, in ns::

   ECO before repair: setup WNS -1.732, TNS -21.233; hold WNS -0.100, TNS -0.113
   29 pins over a slew, capacitance or fanout limit

Sign-off had read -1.972 ns setup and -0.069 ns hold on the same layout, so
the ECO's own timing is within 0.24 ns of sign-off on setup and 0.03 ns on
hold there. The setup miss is the 40-buffer chain of that pass, which setup
repair cannot shorten without buffer removal.

What each step did:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 12 buffers on 22 nets; 14 slew misses left at the delay-line SRAMs'
       ``A_MEN``, ``A_WEN`` and ``A_ADDR`` (up to 1.66 ns against 0.595 ns)
   * - setup repair (60 iterations)
     - 1 buffer, 8 cells sized up; WNS -1.732 to -1.620 ns
   * - hold repair
     - hold WNS -0.100 to +0.038 ns, TNS 0
   * - macro input buffers
     - 14 ``sg13g2_buf_4`` at the SRAM pins; 0 slew, capacitance or fanout
       misses left on the ECO's estimate
   * - legalisation
     - 59 new and 8 resized cells placed, no other cell moved
   * - nets rerouted
     - 129 nets with changed pins or moved cells, 70 wires destroyed
   * - detailed route
     - pin access 6 min 44 s; first pass over the whole design about 5 min;
       0 violations after the 3rd iteration

Faults met on the way, each fixed in the script:

- The STA's own violation counters (``sta::max_fanout_violation_count``)
  crashed the session (signal 11 in ``CheckFanouts``). The script counts
  ``report_check_types -violators`` lines instead.
- With incremental global routing open, setup repair stopped with GRT-0703
  when it removed a buffer, since the global router then merges two nets'
  routes from the database's guides. Setup repair runs without buffer removal.
- The flow's ``filler_placement`` does not see fillers that are already
  placed and put new ones on top of the restored ones (DPL-0033). Fillers now
  go in after routing, by the script's own row scan.
- With the fillers back before routing, ``repair_antennas`` found no free site
  for its diodes (DPL-0036). Only decaps go back before routing now.
- The last trial stopped in the script's own filler step, after routing and
  three antenna rounds (one antenna violation left), on a wrong method name
  (``dy`` for ``getDY``). The filler step was then run alone on the same
  routed database (fillers removed first): 125,262 filler cells in 3 s, and
  ``check_placement`` passed. The trial was not repeated to its end; the
  second full pass below is the first run of the whole stage.

Second full pass, first run (flow 3b34b65)
------------------------------------------

On the second pass's routed database (flow 7e11c2d) the stage first stopped in
``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``:
the fillers and decaps were removed after the SPEF had been read, and the
decaps' removal edits the supply nets, which the estimator then held as
pending. With the fillers removed before any parasitics exist (3b34b65) the
stage ran to its end. ECO log, slack in ns from the stage's own timing (routed
extraction, placement estimates on nets that the repair changed)::

   ECO before repair:              setup -0.986, TNS -4.514; hold +0.007; 37 pins
   ECO after electrical repair:    setup -0.746, TNS -10.907; hold +0.007; 21 pins
   ECO after setup repair:         setup -0.081, TNS -0.470 (1,000 moves)
   ECO after hold repair:          hold +0.050 (8 buffers)
   ECO after macro input buffers:  0 pins over a slew, capacitance or fanout limit
   ECO cells: 693 new, 100 resized, 0 moved, 0 removed
   ECO nets: 1172 with changed pins or moved cells, 479 wires destroyed
   detailed route 19 min 48 s, 0 violations; 0 antenna violations

Setup repair ended on ``g_lane[0].u_lane/zi_cos[21]`` (RSZ-0062) after its
1,000 moves; from move 460 on it gained 6 ps.

The whole sign-off run on this database (``runs/signoff.rst``) passed
electrical and hold, and read setup -1.717 ns at the slow corner in func, on
206 endpoints. Reading its worst paths showed why: setup repair had strung
516 single ``rebuffer`` buffers into chains on side paths, up to 51 on one
path (``u_power_chain/out_i[2]`` to ``g_lane[2].u_lane/zi_cos[3]``). The
stage's own timing had counted them at the places where repair put them,
before legalisation. Taking every chained buffer of the stage out of that
final database in a scratch session (its loads back on the feeding net) read
-1.464 ns to -0.061 ns on the hand-off extraction, before any rerouting.

Second full pass, second run (flow bf9caf5)
-------------------------------------------

The stage took the chained buffers that it inserted out after the last repair
(``flow/eco_chains.tcl``), by database edits: ``remove_buffers`` stopped the
incremental global router with GRT-0703 in a scratch session, and any repair
command after such edits stops with EST-0104, so the removal is the stage's
last netlist edit. On the nominal extraction the stage read setup -0.031 ns
(TNS -0.089 ns) after removing 516 chained buffers. The detailed route took 47
minutes and left 5 antenna violations; the stage then stopped in its antenna
loop with ``can't read "antenna_rounds": no such variable``, so this run
wrote no database. The antenna rounds now run in a procedure (65a850c).

Second full pass, third run (flow 65a850c)
------------------------------------------

Sign-off's corners check notes that the kit's extraction rules are nominal
only and takes maximum and minimum RC as 1.12 and 0.88 times them. The first
run's -0.081 ns, on the nominal extraction, had read -1.717 ns at sign-off.
The extraction session now writes one SPEF a corner, scaled with
``adjust_rc`` by ``ECO_RC_SLOW`` (1.12) and ``ECO_RC_FAST`` (0.88), resistance
and capacitance alike (sign-off's note names the capacitance; scaling the
resistance too makes the stage pessimistic for setup at the slow corner and
for hold at the fast one). ``adjust_rc`` scales from the extraction each time,
not from the last adjustment: a first try that applied 0.88/1.12 after 1.12
wrote 0.786 times nominal for the fast corner, and was stopped. ECO log, slack
in ns::

   ECO before repair:               setup -1.717, TNS -24.419; hold -0.018, TNS -0.029; 44 pins
   ECO after electrical repair:     setup -0.887, TNS -31.450; 21 pins (11 buffers, 1 resized)
   ECO after setup repair:          setup -0.219, TNS -7.023 (735 buffers, 177 sized up)
   ECO after hold repair:           hold +0.051 (15 buffers)
   ECO after macro input buffers:   0 pins over a slew, capacitance or fanout limit (21 buffers)
   ECO chains: 579 chained repair buffers removed, 35 left (older than this stage)
   ECO after removing buffer chains: setup -0.183, TNS -3.879; hold +0.051
   ECO cells: 226 new, 167 resized, 0 moved, 0 removed
   ECO nets: 882 with changed pins or moved cells, 656 wires destroyed

Before repair the worst endpoints are the delay-line SRAMs' ``A_MEN`` (-1.72
and -0.42 ns, slow input edges, mended by the macro input buffers) and the
power chain's squarers (-0.37 ns); the same routed database had read -0.986,
and -0.21 ns on the squarers, on the nominal extraction.

The detailed route reached 0 violations, ``check_antennas`` then found 4
violations, and one round of antenna repair with its detailed route (15 min)
left 0 violations and 0 antennas. Wire length 3,536,348 um; 46,116 filler
cells went into the free sites. The final stage's ``flow/eco_fill.tcl`` then
found 12,884 free stretches (156,405 sites) that the row fill had missed in
split rows and placed 32,775 filler cells. The partial sign-off run on the
result is in ``runs/signoff.rst``: setup -0.378 ns at the slow corner, against
the stage's own -0.183 ns. The worst path there
(``u_reduce/u_cordic_b/y_stage[1][4]`` to ``y_stage[2][25]``, about 45 gates)
was not among the stage's worst; the stage times the nets that it changes
with placement estimates, which read better than the routed result.

The second and third runs ran in copies of the build folder
(``build/flow-eco2``, ``build/flow-eco3``) while the first run's sign-off was
still reading ``build/flow``; every stage up to route was kept by its
content key in each copy, and the third run's copy has since replaced
``build/flow``.
