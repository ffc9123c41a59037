Starting utilization after the function mends
=============================================

The window spread, the winner hold and the lock average of release 2.0 add
about 117,500 um2 of cells in synthesis, and the frozen core starts at 50.43%
against the requirements' 47% +- 0.5 (``make check-floorplan`` in ``make ci``
on the RTL of aead62d)::

   FAIL utilization: 50.43% with 1041 tie cells, target 47% +- 0.5

About 101,000 um2 of standard cells must go to reach 47.5%. The two CORDICs
were the largest units that do less work than their size suggests: each is
87,269 um2 (8,394 cells, 303 flip-flops), a six-stage pipeline whose stages
each hold one cycle end's vector, while cycle ends come at least seven edges
apart.

Iterated CORDIC trial
---------------------

Commit f2a86e0 gave each line one register set. The flip and iterations 0 and
1 load at E22, and one shared step does two iterations at each edge from E23
to E27, with its shifts selected by the reduction's event register. The phases
reach E28 at the same edge with the same values. The function sign-off
(``signoff run --only lock,design,bench,mutants,coverage``) passed, a unit test
against the model's ``cordic_phase``, not kept in the tree, agreed on 20,049 vectors, and the
floorplan check on ``make place-gp`` passed::

   PASS utilization: 47.33% of a 2268.48 x 1515.78 um core, 980 tie cells

Each CORDIC came to 33,200 um2 and 3,390 cells. Its step, however, keeps two
25-bit adders in series, with the first adder's sign steering the second
adder's operands. ``scripts/logic_timing.tcl`` read 6.47 ns of arrival on the
synthesized netlist, against 4.3 to 4.6 ns for a pipelined stage, and placement
repair could not recover it (``3_4_place_resized.log``, run stopped)::

   worst slack max -2.213
   tns max -512.367
        740* | ... |   -1.747 |     -112.5 |     -504.6 |   1248 | u_reduce/u_cordic_b/y_rail\[24\]$_DFF_P_/D

The pipelined design ended the same step at +0.080 ns from -0.390 ns. With
ABC's area script the step stays at 6.7 ns in a stand-alone synthesis at any
delay target from 4,000 to 7,142 ps, so the depth lies in the structure, not
in the mapping. The pipelined CORDIC was restored (756ad57).

A step that keeps one adder per rail, as the pipelined stages do, needs the
second iteration's operands formed from the first iteration's inputs in
carry-save form, with both directions of the second iteration added in
parallel and selected by the sign of the first result. Until such a step closes
timing, the utilization is a listed miss.

Carry-save step
---------------

The branch ``cordic-carry-save`` (9a53e32, RTL unchanged at c2e89da) builds
the step that way. Each rail and direction is one row of 4:2 compressors and
one adder, the rounding corrections enter after the prefix tree, and the
second direction only selects. The flip and iterations 0 and 1 run as a step
on the selected vector at E22, which removes ``cpm_cordic_flip``, and the
reduction selects iteration 0's direction with the winner at E21. A unit
bench (``make cordic-unit``) compares 40,836 vectors against the model's
``cordic_phase`` with idle gaps and junk inputs between loads, and fails on a
damaged copy of the vectors (``make cordic-unit-fails``). The function
sign-off passed on it. Each CORDIC is about 33,100 um2 and 3,320 cells with 74
flip-flops, and the core starts at 47.39%.

.. list-table::
   :header-rows: 1

   * - CORDIC
     - synthesized step
     - placement repair, start / end
     - failing endpoints
     - utilization
   * - pipelined (release 2.0)
     - 4.3 to 4.6 ns
     - -0.390 / +0.080 ns
     - 0
     - 50.43%
   * - iterated, two adders in series (f2a86e0)
     - 6.47 ns
     - -2.213 / -1.747 ns (stopped)
     - 1,248
     - 47.33%
   * - iterated, carry-save step (9a53e32)
     - 5.41 ns
     - -1.153 / -0.052 ns, -0.092 ns after the chained buffers are removed
     - 8
     - 47.39%
   * - carry-save, select registers copied per operand group (fe7a211)
     - 5.19 ns
     - -1.018 / -0.247 ns
     - -
     - 47.24% at the floorplan
   * - the same, load words as in 9a53e32
     - 5.19 ns
     - -1.792 / -0.405 ns
     - 51
     - 47.42%

The worst paths left on 9a53e32's placement are CORDIC loads through the
buffer trees of the reduction's select registers (-0.057 ns on
``u_cordic_b/y_rail[21]``). Copying the select registers closed the step
paths but moved global placement enough to lose elsewhere (``det_tdata``
-0.335 ns, the lanes' ``zi_cos`` -0.257 ns), so one placement run does not
judge a change of this size here. The branch's 9a53e32 placement was then
taken through the clock tree and global route (``make grt``, 23:20 to 23:34 on
25 December). Repair after the tree ended at +0.014 ns (9 endpoints below its
0.1 ns margin, worst ``u_cordic_b/y_rail[23]``), against +0.089 ns for release
2.0, and global route had no overflow and read the clock at -1.110 ns
(``FLW-0009``), against -1.154 ns for release 2.0 at the same stage, which
closed at +0.051 ns after routing, the ECO rounds and the fix stage.

One mutant of the new step (an inverted bit 21 of a shifted x term) survived
the system bench, because no generated case drove a CORDIC input above about
2^17.8 and the fault shows only from 2^21. The ``levels`` case now ends with
two full-scale tones that take the winner's window sums to about 2^21.75, and
the system bench catches it (``runs/mutants.rst``).

The branch was merged into ``main`` (3f4bec3) and laid out as release 2.1
(``runs/release_2_1.rst``). With the utilization inside its target,
``CI_LISTED_MISSES`` is empty and the floorplan row left ``signoff/pending``;
``make ci`` at 3f4bec3 read::

   PASS utilization: 47.39% of a 2268.48 x 1515.78 um core, 983 tie cells
   PASS gate: 14 items pass, 0 fail, 0 of them listed misses

Listed misses in CI
-------------------

``make ci`` now lets a failed floorplan item through only when the Makefile
names it in ``CI_LISTED_MISSES`` and its row stands in ``signoff/pending``
(``scripts/listed_misses.py``). Every other failed item, a listed item that
passes, a log without its summary line, an unparsed line or a missing log
fails CI. ``tests/faults/listed_misses.sh`` runs in every ``make ci`` and feeds
the gate seven damaged copies of that run's log, each of which must be
rejected. On the log of the aead62d RTL::

   MISS utilization: 50.43% with 1041 tie cells, target 47% +- 0.5 (listed miss, row floorplan_utilization of signoff/pending)
   PASS gate: 13 items pass, 1 fail, 1 of them listed misses
   PASS listed_misses: the gate rejects unlisted_item (FAIL pins: 116 signal pins on their edges, layers and in bus order (not a listed miss))
   PASS listed_misses: the gate rejects row_missing (FAIL pins: ... (listed as no_such_row, which signoff/pending does not hold))
   PASS listed_misses: the gate rejects listed_item_passes (FAIL aspect: listed as a miss (floorplan_utilization) but passes; ...)
   PASS listed_misses: the gate rejects truncated_log (FAIL gate: ... has no summary line, the check did not finish)
   PASS listed_misses: the gate rejects summary_count (FAIL gate: summary '1 checks failed' against 2 failed items)
   PASS listed_misses: the gate rejects garbled_line (FAIL gate: cannot parse 'PASS aspect ratio 1.497, long side east-west')
   PASS listed_misses: the gate rejects missing_log (FAIL gate: [Errno 2] No such file or directory: ...)

The first form of these cases, six of them, also ran in the CI run of f9f2dde
(empty HOME, 17 minutes, exit 0).
