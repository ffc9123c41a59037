Release 2.6 layout run
======================

Release 2.6 is the layout of 27a57e5 again, with a third fix round. Release
2.5, the first layout of that RTL (``runs/release_2_5.rst``), missed setup at
the slow corner by 0.098 ns on two endpoints of the CORDIC ``u_cordic_b``.
RTL, constraints and floorplan are release 2.5's, and so is every stage up to
the second fix round.

Cause
-----

We read release 2.5's final database with the sign-off command's parasitics
and constraints in OpenSTA. Both failing endpoints, ``u_cordic_b/counter`` and
``u_cordic_b/clockwise``, are launched by the reduction's select registers
(``select_b_i[23]``, ``select_b_clockwise``, ``select_b_i[1]``) and by
``u_cordic_b/y_rail[10]``::

   endpoint    startpoint                  slack (ns)
   counter     select_b_i[23]              -0.098
   counter     select_b_clockwise          -0.090
   counter     u_cordic_b/y_rail[10]       -0.022
   counter     select_b_i[1]               -0.010
   clockwise   select_b_i[23]              -0.060
   clockwise   select_b_clockwise          -0.053

The select registers hang on the gated select clock, whose leaves arrive
about 0.15 ns after the CORDIC's leaves on the register tree (2.000 ns against
1.850 ns at the slow corner), and the two trees share only the clock port, so
no reconvergence credit comes back. The paths are about 55 cells deep.
Sizing had nothing left (no cell on them had a larger size that helped), and
the rule that gives a capture register a later clock skipped both registers,
since their outputs had 0.143 and 0.115 ns of setup slack against the 0.3 ns
that the rule asks. The worst output path of ``counter`` is its own loop,
which a later clock leaves as it is.

Fix
---

A third fix round, ``fix3``, runs the fix stage's edits once more on the
extraction of the second round's routed result. Its first run with the stock
settings (e4684e1) moved only ``select_b_i[23]`` one clock buffer earlier,
which read -0.098 -> -0.090 ns on its estimates, so it was stopped before its
detailed route. From cdccad0 the round lets a register short of setup take a
later clock while its outputs keep the 0.1 ns setup margin of the other fix
rules (``ECO_FIX_SKEW_OUTPUT_SLACK`` 0.1 instead of 0.3, a setting of this
round alone and part of its stage key)::

   ECO fix: sizing pass 1, 2 endpoints short of 0.1 ns, worst -0.098 -> -0.098, 0 of 12 cells made larger
   ECO fix: u_reduce/u_cordic_b/counter$_DFF_P_ short of setup; eco_fix3_skew_buffer_0 drives its clock pin (pass 1)
   ECO fix: u_reduce/u_cordic_b/clockwise$_DFF_P_ short of setup; eco_fix3_skew_buffer_1 drives its clock pin (pass 1)
   ...
   ECO fix: 9 registers short of setup given a later clock, 11 buffers
   ECO after the targeted edits and hold repair
   worst slack max 0.098

``counter`` and ``clockwise`` took two buffers each, and seven of the
CORDIC's ``phase`` and ``x_rail`` registers, which the later ``counter`` then
left short, one each. The round added 19 cells (11 clock buffers and 8 SRAM
diodes) and rerouted the 22 nets whose pins changed.

How it ran
----------

``make signoff`` from a clean clone of cdccad0. Its build folder held release
2.5's stage outputs up to ``fix2`` (a copy of that run's folder), and since
their inputs' content was unchanged, ``flow/stage.py`` kept them, so the run
did the third fix round, the final stage, the hand-off views, the sign-off
command, the stricter antenna check, the own scripts and the hand-off check.
It is therefore not one run from an empty folder. Threads were pinned as in
every release run (8, and 12 for the detailed router).

.. list-table:: Stage times (UTC, 28 Dec 2026)
   :header-rows: 1

   * - stage
     - finished
   * - fix round 3 (extraction from 20:37)
     - 20:56
   * - final
     - 21:03
   * - hand-off views
     - 21:06
   * - sign-off command
     - 21:50

Sign-off
--------

``signoff run signoff/cpm_sync.toml -j 8 --record``, from ``make
signoff``::

   PASS  bench        15 of 15 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  slack        30 of 30 items passed, 190 s
   PASS  lvs          11 of 11 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 1445 s
           note: not a full proof: 8 of 21974 compare points rest on 20000 random
           cycles (u_reduce.g_compare[0].g_other[1].g_higher.fourth_carry, ...)
   PASS  drc          3 of 3 items passed, 2576 s
   figures: synth_cells=97888 cell_area_um2=1.4042e+06 wire_length_um=3.7823e+06 power_mw=110.58
            setup_slack_ns=0.083856 hold_slack_ns=0.050621 timed_endpoints=28286
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well. Worst slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow / typical / fast
     - +0.084 / +1.304 / +1.639
     - +0.242 / +0.124 / +0.051
   * - shift, slow / typical / fast
     - +16.284 / +17.691 / +18.508
     - +0.242 / +0.124 / +0.051

The worst setup path now runs from ``counter`` to ``u_cordic_b/y_rail[17]``.
Port skew is 0.187 ns at the slow corner (limit 0.5), the worst clock slew
99.4 ps at the typical corner (limit 150), static IR drop 1.83 mV (0.153%) on
``VDD`` and 3.91 mV (0.326%) on ``VSS``, and power 110.6 mW on the workload
at the typical corner. The figures are in ``runs/signoff.csv``.

Release bars
------------

With the record committed (6305398), ``signoff run signoff/cpm_sync.toml
--release -j 8`` on the same build, from the clone at 7b3dad5, in which only
``runs/``, the README and ``signoff/pending`` had changed since cdccad0,
passed the release bars in 20 minutes::

   PASS  drc          3 of 3 items passed, 1172 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpm_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults


Own scripts
-----------

``make signoff`` ran the project's own scripts on this build after the
command, and the stricter antenna check beside it. The function-level ones
run the model and RTL of 27a57e5, so their figures are those of
``runs/timing_loop.rst`` (section "Second mend"). A listed miss fails its
script and so the target, as on every release since 2.0.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - stricter antenna check of the final GDS (``make antenna-strict``)
     - ANTENNA PASS, 0 markers on 31 rules
   * - scan shift (``scripts/scan_shift.sh``)
     - pass, 8 chains of 855 or 856 flops, 3,488 shift cycles
   * - four-state reset (``scripts/reset_xcheck.sh``)
     - pass after 4,000 cycles
   * - network wiring ratio (``scripts/wiring_ratio.sh``)
     - listed miss: 3,675 of 21,780 nets over 1.3, worst 64.217 on ``u_reduce/u_transport_gate.enable``; of the 2,225 nets of 100 um or more 18 over, worst 1.804, the same as on release 2.5
   * - ``make acquisition``
     - listed miss: 23 of 320 runs lock
   * - ``make lock-runs``
     - listed miss: 403 of 444 runs pass (signal loss 44 of 80, drift 1 of 4)
   * - ``make lock-loss`` (RTL)
     - listed miss: lock from windows of noise alone, 658 errors at three lanes, 225 at five
   * - ``make timing-runs``
     - listed miss: 8,000 of 8,064 pass (49 of 8,000 center runs, 15 of 64 drift runs fail)
   * - ``make timing-rtl``
     - listed miss: 52 of 84 runs pass
   * - clock reports (``scripts/clock_report.tcl``), slow corner
     - 6,852 clock pins, arrivals 1.734 to 2.424 ns (mean 2.030), port registers 1.843 to 2.105 ns; starting utilization 47.47%, final 53.09%
   * - hand-off check (``make handoff-check``)
     - pass: outline, pins, supply, cells, antenna, Liberty (151 port arcs at each corner within 1 ps of flat timing) and the four SDCs (279 to 283 port paths per file within 0.1 ps of sign-off)

What stays open
---------------

The RTL is that of 27a57e5, so the timing-loop faults at a lane's center and
under drift stay as ``runs/timing_loop.rst`` gives them. After every
legalisation 8 SRAM pins and gates (5 tied pins of ``u_sram_odd`` and the
inputs of ``word_odd[38]``, ``[40]`` and ``[41]``) have no diode of their own
within 60 um, as in release 2.5; the stricter antenna check finds no marker.
