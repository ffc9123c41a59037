Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the fast corner for hold, in ns, with ideal clocks before the clock
tree and the built tree after it. Area is the standard-cell area in um2 without SRAMs. A dash means the
run did not reach the figure.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, RTL of 4ffc00b
     - 3, 4, 5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,090,860 (3 lanes)
     - ``synthesis_lanes.rst``
   * - first placement, density 0.55
     - 4
     - detailed placement
     - -6.01
     - -14,063
     - -0.47
     - 0.099
     - -
     - 1,317,436 before repair
     - ``placement_timing.rst``, ``placement.rst``
   * - same, scratch repair pass
     - 4
     - placement repair
     - -3.26
     - -9,739
     - -
     - -
     - -
     - -
     - ``placement_timing.rst``
   * - first placement, density 0.55
     - 3
     - detailed placement
     - -5.72
     - -2,906
     - -0.47
     - 0.099
     - -
     - 1,167,378 before repair
     - ``placement.rst``
   * - synthesis with ABC's delay script
     - 3
     - synthesis
     - -2.61 (ideal wires)
     - -
     - -
     - -
     - -
     - 1,455,114
     - ``placement_timing.rst``
   * - timing-driven placement, density 0.65
     - 3
     - detailed placement
     - -2.03
     - -353
     - -
     - -
     - -
     - -
     - ``placement_timing.rst``
   * - CI placement (``make ci``), timing-driven, density 0.65
     - 3
     - detailed placement
     - -2.03
     - -353
     - -0.52
     - 0.193 (6.9% of tiles congested)
     - -
     - 1,167,378 before repair
     - ``placement_timing.rst``
   * - placement with setup repair, RTL 46d19f9 (stopped in repair)
     - 3
     - placement repair
     - -1.38 before repair
     - -186
     - -
     - -
     - -
     - -
     - ``placement_timing.rst``
   * - same, RTL 5f83a2a (stopped in repair)
     - 3
     - placement repair
     - -2.38 before repair
     - -301
     - -
     - -
     - -
     - -
     - ``placement_timing.rst``
   * - first full pass, placement, RTL 6984bc8, flow 3fc70b0
     - 3
     - detailed placement
     - -0.744 (-0.232 before legalization)
     - -4.42
     - -0.559
     - 0.099
     - -
     - 1,243,662 starting, with ties
     - ``placement_timing.rst``
   * - first full pass, clock tree and repair
     - 3
     - clock tree
     - -0.209
     - -4.9
     - +0.080
     - -
     - -
     - 1,485,816
     - ``clock_tree.rst``
   * - first full pass, routing and finish
     - 3
     - GDS
     - -
     - -
     - -
     - 0
     - 0
     - 1,486,219
     - ``routing.rst``
   * - first full pass, whole sign-off run
     - 3
     - sign-off
     - -1.972
     - -49.4
     - -0.069
     - 0
     - 70 (density deck)
     - 1,486,219
     - ``signoff.rst``
   * - second pass, synthesis, RTL fa783d6 (window adders)
     - 3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 99,410 cells, 93,233 counted by sign-off
     - ``second_pass.rst``
   * - second pass, placement (LEF via resistance in the estimate)
     - 3
     - detailed placement
     - -0.397
     - -8.24
     - -0.466
     - -
     - -
     - 1,204,228 starting, without ties
     - ``second_pass.rst``
   * - same RTL, ``cpm_square`` kept as a module (copy, stopped)
     - 3
     - placement repair
     - -1.513 before repair
     - -60.8
     - -
     - -
     - -
     - -
     - ``second_pass.rst``
   * - second pass, clock tree and repair
     - 3
     - clock tree
     - -0.348
     - -16.8
     - +0.078
     - -
     - -
     - -
     - ``second_pass.rst``
   * - second pass, global route
     - 3
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``second_pass.rst``
   * - second pass, detailed route (7e11c2d)
     - 3
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
     - ``second_pass.rst``
   * - second pass, ECO stage (stopped in repair_design, EST-0104)
     - 3
     - ECO, before repair
     - -0.986 (routed extraction)
     - -4.51
     - +0.007
     - -
     - -
     - -
     - ``second_pass.rst``
   * - second pass, ECO first run (3b34b65), whole sign-off
     - 3
     - GDS, sign-off
     - -1.717 (sign-off)
     - -26.04
     - +0.029
     - 0
     - 2,391 (deck)
     - 1,494,844
     - ``signoff.rst``, ``eco.rst``
   * - second pass, ECO second run (bf9caf5)
     - 3
     - ECO, stopped in the antenna loop
     - -0.031 (nominal RC)
     - -0.089
     - +0.050
     - -
     - 5 antenna
     - -
     - ``eco.rst``
   * - second pass, ECO third run (65a850c) and final stage (d09cb1d), partial sign-off
     - 3
     - GDS, partial sign-off
     - -0.378 (sign-off)
     - -14.46
     - +0.028
     - 0
     - not run
     - 1,491,410
     - ``signoff.rst``, ``eco.rst``
   * - flow trial (flow 68b3182) on RTL fa783d6, placement
     - 3
     - detailed placement
     - -0.335
     - -
     - -
     - -
     - -
     - 47.46% starting, 912 ties
     - ``flow_trial.rst``
   * - flow trial, clock tree and repair (10.6 min)
     - 3
     - clock tree
     - -0.484
     - -
     - -
     - -
     - -
     - -
     - ``flow_trial.rst``
   * - flow trial, global and detailed route (3.8 and 42 min)
     - 3
     - detailed route
     - -1.701 (global-route estimate)
     - -
     - -
     - 0
     - 0
     - -
     - ``flow_trial.rst``
   * - flow trial, ECO stage and final stage
     - 3
     - GDS
     - -0.369 (ECO's extraction)
     - -6.98
     - +0.050
     - 0
     - 0 gaps left
     - -
     - ``flow_trial.rst``
   * - third pass, first start (RTL 6785a07, without the new CORDIC), stopped after detailed route
     - 3
     - detailed route
     - +0.001 (clock tree)
     - -
     - +0.080
     - 0
     - 0, 11 antenna
     - 46.90% starting netlist
     - ``third_pass.rst``
   * - third pass (544ea92, RTL 541e46e), placement and clock tree
     - 3
     - clock tree
     - -0.141
     - -0.3
     - +0.081
     - -
     - -
     - 47.05% starting, 931 ties
     - ``third_pass.rst``
   * - third pass, route, ECO round 1, final; whole ``make signoff``
     - 3
     - GDS, sign-off
     - -0.902 (sign-off)
     - -3.16
     - +0.036
     - 0
     - 0 (deck)
     - 1,355,160
     - ``third_pass.rst``, ``signoff.rst``
   * - third pass, second ECO round (69cfff8), partial sign-off
     - 3
     - GDS, partial sign-off
     - -0.391 (sign-off)
     - -3.10
     - +0.051
     - 0
     - not run again
     - -
     - ``third_pass.rst``

   * - release run, part 1 (044407d, clean clone): synthesis to detailed route
     - 3
     - detailed route, ECO round 1
     - +0.042 (clock tree, estimate)
     - 0.0
     - +0.081
     - 0
     - 0 after two antenna rounds
     - 45.96% placement utilization
     - ``release.rst``
   * - release run, part 2 (c36f387): three ECO rounds, ``signoff run`` on eco3
     - 3
     - GDS, sign-off
     - +0.008 (sign-off)
     - 0.0
     - +0.028
     - 0
     - 0 (deck)
     - -
     - ``release.rst``
   * - release run, part 3 (5c2d944): fix stage, whole ``make signoff``
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.008 (sign-off)
     - 0.0
     - +0.028
     - 0
     - 0 (deck)
     - 1,337,177
     - ``release.rst``, ``signoff.rst``, ``handoff.rst``
   * - clean run of ``v1.0`` (4a24861): one uninterrupted ``make signoff`` from an empty build folder, 3 h 15 min 34 s
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.008 (sign-off)
     - 0.0
     - +0.028
     - 0
     - 0 (deck)
     - 1,337,177
     - ``release.rst``
   * - stricter antenna deck on the release GDS (5c2d944), by hand
     - 3
     - GDS
     - -
     - -
     - -
     - -
     - 0 antenna markers
     - -
     - ``antenna.rst``
   * - rebuild of d8a7ce5 from an empty build folder, ``make final`` (2 h 45 min)
     - 3
     - GDS
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 1,337,177
     - ``stage_checksums.txt``, ``eco_repeat.rst``
   * - release 1.1 ECO, first attempt (2bd124e) on that rebuild, chain ends moved
     - 3
     - GDS, sign-off stopped after timing
     - -0.188 (sign-off)
     - -
     - -
     - 0
     - 0 (router)
     - 1,337,177
     - ``eco_metal.rst``
   * - release 1.1 ECO (1acbf85) on that rebuild, ``signoff run`` on ``cpm_sync_eco``
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.088 (sign-off)
     - 0.0
     - +0.028
     - 0
     - 0 (deck)
     - 1,337,177
     - ``eco_metal.rst``
   * - release 2.0 RTL (aead62d) from a clean clone, ``make signoff``, stopped in the fix stage
     - 3
     - third ECO round
     - -0.254 (fix stage's extraction)
     - -3.05
     - +0.046
     - 0
     - -
     - -
     - ``release_2.rst``
   * - release 2.0, fix stage with sizing and later clocks (374d83d), sign-off stopped
     - 3
     - GDS, sign-off stopped
     - (passed in the stopped run)
     - -
     - -
     - 0
     - -
     - -
     - ``release_2.rst``
   * - release 2.0, fix stage with the capacitance pass (302dd8b), ``make signoff`` in the same folder
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.051 (sign-off)
     - 0.0
     - +0.046
     - 0
     - 0 (deck)
     - 1,483,400
     - ``release_2.rst``

   * - iterated CORDIC trial (f2a86e0), stopped in placement repair
     - 3
     - placement repair
     - -1.747 (-2.213 before repair)
     - -504.6
     - -
     - -
     - -
     - starts the core at 47.33%
     - ``utilization.rst``
   * - release 2.0 release run, ``make signoff`` from a clean clone of f9f2dde
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.051 (sign-off)
     - 0.0
     - +0.046
     - 0
     - 0 (deck)
     - 1,483,400
     - ``release_2.rst``
   * - release 2.1, carry-save CORDIC, ``make signoff`` from a clean clone of 3f4bec3, fix stage at 62cb2a1, stopped after the final stage
     - 3
     - GDS
     - -0.066 (extraction of the fix stage's result)
     - -0.116
     - -
     - 0
     - -
     - -
     - ``release_2_1.rst``
   * - release 2.1, fix stage at a6011bb, same folder, stopped after the final stage
     - 3
     - GDS
     - -0.027 (same)
     - -0.027
     - +0.050
     - 0
     - -
     - -
     - ``release_2_1.rst``
   * - release 2.1, fix stage at 6436ba3, ``make signoff`` in the same folder
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.031 (sign-off)
     - 0.0
     - +0.051
     - 0
     - 0 (deck)
     - 1,385,100
     - ``release_2_1.rst``
   * - release 2.2, held lock (RTL of 058fbfa), ``make final handoff`` from a clean clone of f4206eb, fix stage at 4481f9c, ``make signoff`` at a7c1a72 in the same folder
     - 3
     - GDS, sign-off, SIGNOFF FAIL (slack)
     - -0.057 (sign-off)
     - -0.070
     - +0.040
     - 0
     - 0 (deck)
     - 1,385,071
     - ``release_2_2.rst``
   * - release 2.2, second fix round (``fix2``, a9ccd63), ``make signoff`` at 0ec2d71 in the same folder
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.090 (sign-off)
     - 0.0
     - +0.050
     - 0
     - 0 (deck)
     - 1,385,617
     - ``release_2_2.rst``
   * - release 2.3, RTL of feba0a3, ``make signoff`` from a clean clone of feba0a3, stopped in the fix stage
     - 3
     - third ECO round; fix stage's own estimate
     - -0.885 (eco3); -0.668 (fix, estimate)
     - -
     - +0.056
     - 0
     - -
     - -
     - ``release_2_3.rst``
   * - RTL of feba0a3, ``make grt`` from a clean clone of 739e8ec, then soft blockage in the delay-line gap, ``CAP_MARGIN`` 60 and ``SLEW_MARGIN`` 50 (three runs, global route each)
     - 3
     - global route
     - -1.752, then -1.360, -1.247, -1.342 (FLW-0009)
     - -662.8, then -584.1, -573.0, -548.5
     - +0.003, then +0.026, +0.026, +0.004
     - 0
     - -
     - -
     - ``release_2_3.rst``
   * - release 2.3, RTL of c5e4e5a, ``make signoff`` from a clean clone of ef0e440 (synthesis kept from the same folder)
     - 3
     - GDS, sign-off, SIGNOFF PASS
     - +0.022 (sign-off)
     - 0.0
     - +0.050
     - 0
     - 0 (deck)
     - 1,398,841
     - ``release_2_3.rst``
   * - RTL of c5e4e5a with the SRAM diodes, ``make grt`` in a build of ce12539's stage content, to judge the diodes
     - 3
     - global route
     - -1.305 (FLW-0009)
     - -
     - -
     - 0
     - -
     - -
     - ``release_2_4.rst``
   * - release 2.4, RTL of c5e4e5a with the SRAM diodes, ``make signoff`` from a clean clone of ce12539 with an empty build folder
     - 3
     - GDS, sign-off, SIGNOFF PASS; stricter antenna check 0 markers
     - +0.011 (sign-off)
     - 0.0
     - +0.051
     - 0
     - 0 (deck)
     - 1,408,462
     - ``release_2_4.rst``, ``antenna.rst``
   * - release 2.5, RTL of 27a57e5, ``make final handoff`` from a clean clone with an empty build folder, sign-off command by hand
     - 3
     - GDS, sign-off, SIGNOFF FAIL on setup at the slow corner (2 endpoints), 28 passed
     - -0.098 (sign-off)
     - -0.158
     - +0.051
     - 0
     - 0 (deck)
     - 1,404,000
     - ``release_2_5.rst``
   * - third fix round on release 2.5's routed database with the stock fix settings (e4684e1), stopped before its detailed route
     - 3
     - fix round 3, estimates after the edits
     - -0.090 (estimate)
     - -0.144
     - +0.051
     - -
     - -
     - -
     - ``release_2_6.rst``
   * - release 2.6, RTL of 27a57e5, ``make signoff`` from a clean clone of cdccad0 on release 2.5's stage outputs up to the second fix round
     - 3
     - GDS, sign-off, SIGNOFF PASS (29 passed); stricter antenna check 0 markers
     - +0.084 (sign-off)
     - 0.0
     - +0.051
     - 0
     - 0 (deck)
     - 1,404,226
     - ``release_2_6.rst``
