Whole sign-off runs
===================

Release run, make signoff
-------------------------

``make signoff SIGNOFF_THREADS=12`` of the release run's third part (commit
5c2d944, ``fix/6_final.odb``; ``runs/release.rst``) ended the command in
**SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and
record not applicable) after 37 min 22 s, drc the longest check (2,234 s).
Setup +0.008 ns and hold +0.203 ns at the slow corner, hold +0.028 ns at the
fast corner; DRC 0 markers; IR 0.153% (VDD) and 0.207% (VSS); 106.4 mW; rtl
proves all but 7 of 21,007 compare points. On the same build, before its
third part, the command read ``eco3/6_final.odb`` as SIGNOFF FAIL on three
electrical and clock items, which the fix stage removed. The own scripts and
the hand-off check ran after the command; acquisition, the wiring ratio and
the slow corner's Liberty comparison miss (``signoff/pending``).

Third pass, make signoff
------------------------

``make signoff SIGNOFF_THREADS=12`` ran in the third pass's build (commit
544ea92, RTL 541e46e) after its stages had run one by one, so it found every
stage's inputs unchanged, wrote the hand-off views and ran the command
(``signoff run signoff/cpm_sync.toml -j 12 --record``) and the own scripts. The
command took 37 minutes, most of it in the DRC decks (2,227 s), without metal fill. It read
the final database after one ECO round (the second round was added later) and
ended::

   SIGNOFF FAIL cpm_sync (not signed off): 26 passed; failed: rtl, drc; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or finding
   * - lock, design, bench, size, coverage, mutants, gatesim, equiv, structure, crossings
     - pass
     - 13 of 13 bench items; 98,061 synthesized cells; mutants and coverage as on the branches
   * - drc
     - fail (pending row only)
     - 0 markers in the main, well, front, back and extra decks; it failed only because its
       pending row (NW.b and pSD.b at unfilled gaps) matched nothing, and the row is removed
   * - lvs, routing, antenna, grid, macros, placement
     - pass
     - the SRAMs are black boxes in LVS
   * - electrical
     - pass
     - no slew, capacitance or fanout miss
   * - ir, power
     - pass
     - 106.4 mW on the workload; static drop 1.78 mV (0.148%) on VDD and 1.73 mV on VSS with the TopMetal1 grid
   * - slack
     - open
     - setup -0.902 ns in func at the slow corner, 32 of 13,308 endpoints, TNS -3.16 ns; every
       hold check and every other mode and corner passes (below)
   * - rtl
     - fail
     - 495 of 6,147 registers' next states differ from the RTL, and 470 RTL registers have no
       partner (``u_reduce.u_cordic_a.x_stage[0][25]``, ``z_stage[0]``,
       ``u_delay_line.cycle_slip[0]`` and more); not diagnosed

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - -0.902 / +0.191
     - +1.362 / +0.110
     - +1.739 / +0.036
   * - shift
     - +16.318 / +0.191
     - +17.723 / +0.110
     - +18.529 / +0.036

The worst path runs from ``u_farrow/out_valid`` to
``u_delay_line/sram_wrapped``: the flop drives 103 fF, a hold delay cell
(``sg13g2_dlygate4sd3_1``) on the same net drives 101 fF (1.32 ns), and two
gates further on each drive 127 and 159 fF (0.77 and 1.71 ns). The ECO round
had read this path at -1.175 ns before repair and its worst slack at -0.182 ns
after repair, so its repair of this path did not survive routing. The next
worst are a lane's mixer (``zi_sin``) and the timing loop filter's gain
products.

``make signoff-scripts`` in the same run:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - figure
   * - ``scripts/scan_shift.sh``
     - pass
     - 8 chains of 809 and 810 flops, 3,304 shift cycles, no mismatch
   * - ``scripts/reset_xcheck.sh``
     - pass
     - no control output unknown after reset, 4,000 cycles
   * - ``scripts/wiring_ratio.sh``
     - fail
     - 1,326 of 26,253 nets over 1.3, worst 4.256 (a short net); of the 1,975 nets of 100 um
       or more, 16 over, worst 3.80 (``u_delay_line/word_even[17]``)
   * - ``make acquisition``
     - fail
     - 19 of 320 runs locked (5.9%)
   * - ``scripts/clock_report.tcl``
     - reported
     - utilization 47.05% starting, 51.66% final

The rtl check compares the final netlist with the RTL register by register.
The bench on the same netlist passes (gatesim) and the netlist matches the
synthesized one (equiv), so the difference lies between the RTL and the
synthesized netlist's registers. It was not diagnosed in this session. The
CORDIC's narrower rail and its merged stage registers are the first
suspects; ``u_delay_line.cycle_slip`` is not in a changed unit.


Second full pass, final database (partial run)
----------------------------------------------

The final database of the second pass (RTL fa783d6; ECO third run, flow
65a850c; final stage with ``flow/eco_fill.tcl``, d09cb1d) has had no whole
run: with the metal fill, the DRC decks alone took 2 h 27 min in the run
below. This run left out drc, routing and rtl (the three longest) and the
RTL-level function checks (lock, design, bench, size, coverage, mutants),
which the whole run below covered on the same RTL::

   signoff run signoff/cpm_sync.toml --only structure,equiv,crossings,placement,grid,macros,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,gatesim -j 8 --out build/signoff/second-pass

It took 22 minutes and ended::

   SIGNOFF PARTIAL cpm_sync (not signed off): 18 passed; open: slack; not run: lock, design, bench, coverage, mutants, size, rtl, frozen, routing, drc, rebuilt, levels, goals, faults, record

Every check that ran passed but slack, which is open under its pending row:

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -0.378 (136 of 13,006 endpoints, TNS -14.46)
     - +0.115
   * - func
     - typical
     - +1.275
     - +0.070
   * - func
     - fast
     - +1.636
     - +0.028
   * - shift
     - slow
     - +16.213
     - +0.115
   * - shift
     - typical
     - +17.639
     - +0.070
   * - shift
     - fast
     - +18.440
     - +0.028

The worst setup paths run from ``u_reduce/u_cordic_b/y_stage[1][4]`` through
about 45 gates of the CORDIC's second stage into ``y_stage[2][25]``,
``[24]``, ``[23]`` and ``[20]`` (-0.378 to -0.296 ns), and from the squarer
``g_square[1]`` into ``g_square[2].p_stage[22]`` (-0.369 ns). They hold three
``rebuffer`` cells in all. LVS passed (the SRAMs are black boxes),
antenna found 0 violations, electrical no slew, capacitance or fanout miss.
Power on the workload 111.1 mW (clock 36.9 mW, leakage 0.08 mW); static
drop 2.04 mV (0.17%) on each rail with the TopMetal1 pins as ideal sources;
cell area 1,491,410 um2, utilization 55.6%; clock skew 0.462 ns, port skew
0.207 ns, clock slew 124 ps. The partial run does not write
``runs/signoff.csv``, which holds the whole run's figures below.

``make signoff-scripts`` and ``make signoff-faults`` on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - figure
   * - ``scripts/scan_shift.sh``
     - pass
     - 8 chains of 790 and 791 flops, 3,228 shift cycles, no mismatch
   * - ``scripts/reset_xcheck.sh``
     - pass
     - no control output unknown after reset, 4,000 cycles
   * - ``scripts/wiring_ratio.sh``
     - fail
     - 4,157 of 28,265 nets over 1.3 (2,249 two-pin nets within one row); 18 of the 1,944 nets of 100 um or more, worst 3.71; 24 nets missing after routing
   * - ``scripts/clock_report.tcl``, slow
     - reported
     - utilization 48.81% starting, 55.62% final; insertion 1.789 to 2.303 ns (mean 2.046), skew 0.514 ns; port registers 1.831 to 2.107 ns, skew 0.276 ns
   * - ``scripts/clock_report.tcl``, fast
     - reported
     - insertion 0.874 to 1.113 ns (mean 0.994), skew 0.240 ns; port registers 0.894 to 1.008 ns, skew 0.114 ns
   * - ``make signoff-faults``
     - pass
     - every own script failed on its damaged input, the row fill's gap check included (on the base variant's routed database)

Second full pass, first ECO run
-------------------------------

``make signoff-command`` (``signoff run signoff/cpm_sync.toml -j 8 --record``)
ran on the final database and GDS of the second full pass after its first
complete ECO run (RTL fa783d6, flow 3b34b65: ECO on the nominal extraction,
buffer chains not removed, row fill with the defect that ``flow/eco_fill.tcl``
now mends). Both modes, slow, typical and fast corners, parasitics that
signoff extracts itself. It took 2 h 40 min, of which the DRC decks took
2 h 27 min (the metal fill makes the GDS larger), and ended::

   SIGNOFF FAIL cpm_sync (not signed off): 26 passed; failed: electrical; open: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` failed only because the pending row for it no longer matched
anything: the checks themselves passed (the row is gone, d09cb1d). Figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or finding
   * - lock, design, bench, size, coverage, mutants, gatesim, rtl
     - pass
     - 13 of 13 bench items; 99,410 synthesized cells (93,233 counted); 100% lines, 99.4% branches; 29 of 30 and 19 of 20 mutants; 271 of 20,409 compare points of the RTL check rest on 20,000 random cycles
   * - equiv, structure, crossings
     - pass
     - equivalence compared with ``scan_en`` at 0
   * - placement, grid, macros, routing, antenna
     - pass
     - utilization 55.7% (cells and macros over the core); 0 antenna violations
   * - lvs
     - pass
     - the SRAMs are black boxes
   * - drc
     - open
     - 2,391 markers: 2,360 NW.b and 30 pSD.b at one- and two-site gaps left without filler cells (the row fill filled one segment of each split row), and TM2.c (TopMetal2 global density). Every other density rule passes with the metal fill
   * - power, ir
     - pass
     - 111.2 mW on the workload (clock 36.9 mW, leakage 0.08 mW); static drop 2.04 mV (0.17%) on each rail with the TopMetal1 pins as ideal sources
   * - slack
     - open
     - setup -1.717 ns in func at the slow corner (206 of 13,006 endpoints, 26.04 ns in all); every other mode and corner and every hold check passes
   * - electrical
     - fail (stale pending row)
     - no slew, capacitance or fanout miss
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clock skew 0.462 ns, port skew 0.208 ns, clock slew 124 ps

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -1.717
     - +0.080
   * - func
     - typical
     - +1.275
     - +0.068
   * - func
     - fast
     - +1.636
     - +0.029
   * - shift
     - slow
     - +16.214
     - +0.080
   * - shift
     - typical
     - +17.640
     - +0.068
   * - shift
     - fast
     - +18.440
     - +0.029

The worst setup paths ran through chains of up to 51 single ``rebuffer``
cells that the ECO's setup repair had strung (``runs/eco.rst``): -1.717 ns
into ``g_lane[2].u_lane/zi_cos[3]``, then -1.668, -1.480, -0.993 and -0.924 ns.
The ECO now removes those chains and repairs on sign-off's RC factors.

First full pass
---------------

``signoff run signoff/cpm_sync.toml -j 6 --record`` ran on the final database
and GDS of the first full pass (flow of commit 3fc70b0, RTL of 6984bc8, outline
later frozen unchanged in 49f4ca7), in both modes (``func`` and ``shift``) at
the slow, typical and fast corners, with parasitics that signoff extracts
itself. The run took 88 minutes and ended::

   SIGNOFF FAIL cpm_sync (not signed off): 26 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failed checks now stand in ``signoff/pending``, and the run's figures
are in ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or finding
   * - lock, design, bench, size, coverage
     - pass
     - 10 of 10 bench runs, 97,687 synthesized cells, 100% lines and 99.4% branches
   * - gatesim
     - pass
     - the bench on the synthesized and the final netlist, 20 of 20
   * - equiv, structure, crossings
     - pass
     - equivalence compared with ``scan_en`` at 0
   * - placement, grid, macros, routing, antenna
     - pass
     - 0 antenna violations
   * - lvs
     - pass
     - the SRAMs are black boxes
   * - drc
     - fail
     - 13 of 16 items fail, all in the density deck (70 markers): minimum global density of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and 800 um window coverage, because the flow placed no metal fill (``USE_FILL`` 0). The main deck and the antenna and extra decks found nothing
   * - power, ir
     - pass
     - 110.8 mW on the workload, static drop 1.89 mV (0.16%) on each of VDD and VSS with the TopMetal1 pins as ideal sources
   * - slack
     - fail
     - see below
   * - electrical
     - fail
     - 22 pins over their slew limit, one output driver at 307 fF against 300 fF
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - the kit's RC rules are nominal only, max and min RC are 1.12 and 0.88 times
   * - mutants, rtl, goals
     - pass
     - 28 of 30 and 19 of 20 mutants; the RTL proof leaves 266 of 20,409 compare points to 20,000 random cycles; throughput 1.0, loop latency 30

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - -1.972 (295 endpoints, TNS -49.4)
     - -0.060 (1 endpoint)
   * - func
     - typical
     - +1.403
     - -0.047 (1 endpoint)
   * - func
     - fast
     - +1.699
     - -0.069 (9 endpoints)
   * - shift
     - slow
     - +16.275
     - -0.060 (1 endpoint)
   * - shift
     - typical
     - +17.685
     - -0.047 (1 endpoint)
   * - shift
     - fast
     - +18.477
     - -0.069 (9 endpoints)

The worst setup path runs from a lane's partial-sum register through five
gates and then through 40 single ``rebuffer`` cells into the window register
(``timing/func/slow_1p08V_125C/setup.rpt``)::

   2.2975 g_lane[1].u_lane/partial_b_i[1]$_DFFE_PP_/CLK
   4.5889 g_lane[1].u_lane/rebuffer52464/X
   ...
   8.6723 g_lane[1].u_lane/rebuffer52434/X

These are the buffer chains that setup repair strings on side paths. The
clock tree stage removed 541 of them from placement before its repair, but its
own repair left 1,181 chained buffers, which nothing removed. The hold misses
are at a lane SRAM's address pins (``cycle_address[0]`` to ``A_ADDR[0]``), by
at most 0.069 ns against the 0.08 ns margin that the flow repaired to.

Slew misses are at the delay-line SRAMs' ``A_MEN`` and ``A_WEN`` (1.852 ns
against 0.595 ns), because ``repair_design`` after global route was skipped
together with the timing repair.

Own scripts
-----------

``make signoff-scripts`` on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - figure
   * - ``scripts/scan_shift.sh``
     - pass
     - 8 chains of 790 and 791 flops, 3,228 shift cycles, no mismatch
   * - ``scripts/reset_xcheck.sh``
     - pass
     - no control output unknown after reset, 4,000 cycles
   * - ``scripts/wiring_ratio.sh``
     - fail
     - 3,956 of 28,499 nets over 1.3, 89 nets missing after routing
   * - ``scripts/clock_report.tcl``, slow
     - reported
     - insertion 1.814 to 2.344 ns (mean 2.097), skew 0.530 ns, port registers 0.316 ns
   * - ``scripts/clock_report.tcl``, fast
     - reported
     - insertion 0.880 to 1.165 ns (mean 0.991), skew 0.286 ns, port registers 0.127 ns

Of the wiring ratio's 3,956 nets over 1.3, 2,112 are two-pin nets within one
row height, where a pin-access jog dominates (worst 122 on
``u_reduce/u_select_gate.enable``). Of the 8,219 nets with a Steiner length of
20 um or more, 228 are over 1.3. The worst net with a Steiner length of 100 um
or more reads 2.49 (121 um placed, 302 um routed). Cells moved by the clock
tree stage's repair and legalization after placement add to the ratio, since
the requirement takes the Steiner length at placement. The 89 missing nets
were selected at placement and removed or renamed by later repair.

What was not run
----------------

No ECO stage exists yet, so the routed database is the flow's own. The timing
models of the hand-off views were written (``make handoff``) but not compared
with the sign-off run's timing. ``make signoff-faults`` was not run on the
final database in this pass; each script was seen to fail on its damaged
inputs on earlier databases (``runs/scan_shift.rst``, ``runs/wiring_ratio.rst``,
``runs/reset_xcheck.rst``, ``runs/floorplan_check.rst``).
