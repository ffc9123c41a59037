Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and the fast corner for hold, in ns, with ideal clocks before the clock
tree. Area is the standard-cell area in um2 without SRAMs. A dash means the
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
