Floorplan check on a damaged placement
======================================

``scripts/check_floorplan.tcl`` holds the placed database to the floorplan and
scan targets. To see it fail, ``make check-floorplan-fails`` loads the placed
four-lane database of "First placement of the full design" (the committed grid) and applies
``tests/cases/floorplan_damage.tcl`` in memory before checking. The damage is
three faults: a south lane SRAM turned from MX to R0, so that its pins face the
core edge, ``det_tdata[0]`` moved to the north edge, and one ``SCD`` pin
disconnected. The target passes only when the check exits with a failure.

Result
------

The undamaged database passes every item. The damaged one fails five::

    FAIL orientation: g_lane\[2\].u_lane/u_sram.u_macro is R0 at (415.14, 130.12), not in a row at the core edge facing the center
    FAIL orientation: 2 north, 1 south, 0 upright lane SRAMs for LANES=4
    FAIL halo: 3522 cells inside an SRAM halo, e.g. _05_ near g_lane\[2\].u_lane/u_sram.u_macro
    FAIL pins: 2 faults, first: det_tdata[0] is not on the east edge
    FAIL chains: 3 faults, first: chain 0 forks or stops after 600 flops (0 links)
    FAIL summary: 5 checks failed

Turning the SRAM in place moves its outline up by its own height, which is why
the halo item fails as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Placed database
     - Damaged copy
   * - orientation
     - pass
     - fail
   * - halo
     - pass
     - fail
   * - pins
     - pass
     - fail
   * - chains
     - pass (879 to 880 flops)
     - fail
   * - all other items
     - pass
     - pass

Two faults of the check itself showed up on the first real placement and were
fixed before this run. Bus order was tested the wrong way round, and a chain
was reported as forked wherever a scan flop also drives an output port.

Not covered
-----------

The damage case does not touch utilization, the outline, the grid layers or the
routing layers, so those items have only been seen to pass.
