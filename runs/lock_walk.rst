Timing walk at a lane's center (fault 4)
========================================

At a lane's center from the true alignment, release 2.2's rule let the timing
loop walk to the stable point about a quarter sample away, where the index
decision is wrong, and let the winner leave the center lane. In the model's
``make lock-runs`` of c4bc1b9, 13 of 320 center runs at three and five lanes
failed that way: noise-free seed 40 at a symbol's offset locked 976 strobes
at the wrong index position, seed 23 at offset 0 left the center lane, and at
30 LSB rms seed 12 at offset 0 locked 1,426 strobes at the wrong index
position. The hold of release 2.2 then kept such a lock. The cause lies in two
places: while one of the winner's lines fades, its phase carries the data's
self-noise, which can hold the timing error off zero for hundreds of cycle
ends, and while the holder's lines fade a neighbor's self-noise can take the
win and pull the loop with its phases.

The mend (2736773, with the RTL restructured for timing up to feba0a3 below)
is the third round's candidate of ``runs/lock_trials.rst``
(``runs/lock_trials/round3/balance_graded_integrator4.diff``), with four
changes that let the RTL form it without a new pipeline stage:

- The timing error is zero at every cycle end at which one of the winner's
  lines is under half the other.
- The holder adds half of each line until the first full window, and from then
  on its stronger line and half its weaker one, or its whole score while its
  coherence flag is set. The flag is set at each E28 for the next cycle end
  while C is above minus 8 times the winner's spread. The trial took the flag
  from the current cycle end's spread, which the reduction has only at E22.
  From feba0a3 the holder's stronger line is the one that was the stronger
  at the previous cycle end (the trial compared the current magnitudes), so
  that every lane's whole-line flags load at E28 from registers.
- While lock is held the timing integrator runs (``KI_TIMING`` default -1), and
  the step takes it shifted down by 4. The step takes the integrator from
  before the update (the trial took it after), and the integrator is cleared
  when the held state ends (the trial kept it), so the loop is of first order
  whenever lock is not held.

The specification gives the rules in section "Reduction", the interface
specification in section "East port".

Model figures
-------------

All from the model of 2736773, and the same again, figure for figure, from
the model of feba0a3 (``make lock-runs``, ``make acquisition``, the
160 acquisition runs from the true alignment with ``--offsets`` 0 and 4, and a
scratch script that takes the first cycle end with lock in the 160 center runs
at three lanes):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (model of 058fbfa, c4bc1b9)
     - 2736773, feba0a3
   * - ``make lock-runs``
     - 392 of 444
     - 401 of 444
   * - center runs, three lanes, noise-free / 30 LSB rms
     - 78 / 76 of 80
     - 80 / 79 of 80
   * - center runs, five lanes, noise-free / 30 LSB rms
     - 77 / 76 of 80
     - 80 / 79 of 80
   * - signal-loss runs passing
     - 44 of 80
     - 42 of 80
   * - drift runs passing; locked strobes over 1/8 sample from a symbol start
     - 1 of 4; 94 / 632 / 1
     - 1 of 4; 1 / 501 / 1
   * - ``make acquisition``
     - 23 of 320
     - 23 of 320
   * - from the true alignment
     - 115 of 160
     - 129 of 160
   * - cycle ends of ``make acquisition`` with the lock flag at a right / wrong alignment
     - 22,591 / 90,326
     - 21,334 / 94,150
   * - first lock at three lanes, noise-free (min, median, max index cycles)
     - 577, 756, 1,342
     - 576, 756.5, 1,342
   * - first lock at 30 LSB rms, in 79 of 80 runs
     - 628, 840, 1,597
     - 624, 836, 1,443

The one center run that fails at each lane count, seed 34 at a symbol's
offset and 30 LSB rms, never locks and leaves the center lane for 756 of 1,779
cycle ends; it fails in release 2.2 too. Against release 2.2 the mend costs
two signal-loss runs (38 of 80 now show lock from a window of noise alone,
against 36) and 3,824 more cycle ends with the lock flag at a wrong alignment
in ``make acquisition``; the drift run at -40 ppm still has 501 locked strobes
off by more than 1/8 sample.

The three RTL-driven changes were tried as switches on a scratch copy of the
third round's candidate before the RTL was written. Each gave the candidate's
``make lock-runs`` summary (401 of 444) and 23 of 320 in ``make
acquisition``. A simpler holder that keeps half of each line when the flag is
clear gave the same ``make lock-runs`` summary but 21 of 320 in ``make
acquisition``, so the stronger line and half the weaker one stay, at the cost
of a compare of the holder's two magnitudes, which the reduction registers at
E20.

Tests
-----

The bench's ``acquisition`` case gains three center runs of 2,048 index cycles
on lane 1 (``WALK_RUNS`` in ``model/make_cases.py``: seed 40 noise-free at
offset 4, seed 23 noise-free at offset 0, seed 12 at 30 LSB rms at offset 0),
judged by the checks ``center_lane``, ``center_index`` and ``center_hold``
that the case already had. The RTL of 2736773 and of every later commit up to feba0a3 passes every bench item
(``signoff run --only lock,design,bench``). ``runs/lock_walk/old_rtl_bench.sh
058fbfa OUT`` runs the same cases on release 2.2's RTL::

   check center_hold: 2 errors
   check center_index: 1422 errors
   check center_lane: 26 errors
   center checks fail on the RTL of 058fbfa

Every beat of the cases differs there as well, since the cases come from the
new model; the center check lines are the ones that speak of the walk.

The gains case writes ``LOCK_COUNT`` = 0 with its first packet, so lock is
held from the first cycle end and the timing integrator runs; the generator's
replay of the timing filter takes the integrator before the update, shifted
down by 4, and marks each of ``KI_TIMING``'s Booth windows seen at the next
cycle end's step.

Area and timing
---------------

The first RTL of the mend registered a line-balance flag for every lane at
E21 and selected the holder's terms in every lane pair, and the starting
utilization after ``make floorplan`` came to 47.51% (a script summing the
floorplan database's cell and SRAM area over the core, ties included, taps
left out, as ``scripts/check_floorplan.tcl`` does), over the requirements'
47% +- 0.5. 2736773 selects the holder's magnitudes once, forms the holder's
terms, the line-balance flag and the winner's score from them, and registers
the score at E22 instead of forming a score for every lane at E21: 47.39%.

Its layout (``make signoff`` from a clean clone, stopped in placement repair)
placed the E21 winner compare at -1.61 ns before repair and -0.99 ns after 60
repair iterations (endpoints ``u_reduce/select_a_i`` and ``select_b_i``;
release 2.2: -0.82 ns before repair, -0.155 ns at its end), because the
holder's magnitudes were selected and shifted before they entered the
compare's third row. Three changes followed, each read on the synthesized
netlist with OpenSTA at the slow corner without wires (worst slack into the
select bank; release 2.2's netlist: 2.59 ns):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - slack (ns)
     - worst path starts at
   * - 23b3c41
     - every lane forms its own holder terms; the holder's decode only gates them
     - 1.28 (layout: -1.71 ns before placement repair, stopped)
     - ``cycle_count[0]``: the compare with 255 was mapped onto the count's increment chain
   * - f2aaed4
     - the graded flag is a register loaded at E28
     - 2.17
     - ``holder[1]``, whose decode also drove the E22 selects
   * - 03a5bc1
     - the E22 selects take ``select_winner``
     - 2.13
     - ``holder_coherent``, through three buffers to the 162 term selects
   * - afeb771
     - each lane registers its whole-line flags at E20; the holder is one-hot
     - 2.23 (layout: -0.508 ns after placement repair, -1.926 ns at global route, stopped)
     - ``holder[0]``
   * - feba0a3
     - the holder's line order from the previous cycle end; whole-line flags load at E28
     - 2.72
     - ``holder[0]``

The floorplan database of afeb771 came to 47.46% starting utilization
(synthesized reduction 147,433 um2 against 140,500 in release 2.2); that of
feba0a3 is in ``runs/release_2_3.rst``.

The layout of afeb771 ended placement repair at -0.508 ns and global route at
-1.926 ns, both on ``u_reduce/whole_a[2]`` and ``whole_b[2]``: the whole-line
flags loaded at E20 through a 25-bit compare of the new magnitudes, behind the
magnitudes' own adders (6.0 ns of arrival on the synthesized netlist). It was
stopped in detailed routing. feba0a3 takes the holder's line order from the
previous cycle end: each lane registers its order between E22 and E26, and
at E28 loads its whole-line flags for the next cycle end. On the synthesized
netlist the worst slack into the select bank is then 2.72 ns and into the
whole-line flags 2.87 ns. ``make_cases.py`` writes every case byte for byte
as before, since the order changes too seldom to move any case, and the
model's figures above are unchanged. The layout of feba0a3 is the release 2.3
run (``runs/release_2_3.rst``).
