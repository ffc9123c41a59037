Clock report
============

``scripts/clock_report.tcl`` reports the clock insertion delay and skew of a
database after the clock tree, with the starting and final utilization. It
loads one corner per session, because arrivals from a mixed-corner session
blend the corners::

   CLOCK_ODB=.../4_cts.odb CLOCK_SDC=.../4_cts.sdc CLOCK_CORNER=slow \
   CLOCK_FLOORPLAN=.../2_floorplan.odb \
       openroad -exit -no_splash -threads 4 scripts/clock_report.tcl

``CLOCK_CORNER`` is ``slow`` or ``fast`` and selects the kit's standard-cell and
SRAM Liberty of that corner. Without ``CLOCK_SPEF`` the parasitics are the
placement estimate. With it, the SPEF is read and every driver that has a load
must be annotated, otherwise the run fails.

Definitions
-----------

- Utilization is standard cells and SRAMs over the core, as in the
  specification. Density is standard cells over the core less the SRAMs.
  Standard cells are all placed cells except fill, decap, tap and end cells.
  Tie cells are counted, and also shown on their own, because the floorplan
  inserts them after the outline step has sized the core. The starting figures
  come from ``2_floorplan.odb`` and the final ones from ``CLOCK_ODB``.
- A sink is a register clock pin as the timer lists them (flops and SRAMs). Its
  latency is the arrival of the rising clock edge at that pin less the edge
  time, with propagated clocks. The SDC's 5% derates are removed so that each
  sink has one latency. The report prints the largest early to late
  difference left, which was 0 in every run.
- Skew is the largest less the smallest latency of the group. The column
  ``from_mean`` is the largest distance of a latency from the group's mean.
- A port register is a flop whose ``D`` or ``SCD`` input is reached from an
  input port, or whose ``Q`` reaches an output port, through at most three
  logic cells. Buffers are not counted, because the flow adds them at the ports
  and on long wires. Scan enable and reset pins are not data inputs, so the
  scan enable tree does not make every flop a port register.
- A clock tree is built when the clock network holds at least one buffer and no
  clock net has more than 32 pins. The flow clusters eight sinks under a leaf
  buffer, so a larger fanout means an unbuffered net. Without a tree the run
  fails. ``CLOCK_WITHOUT_TREE=1`` prints the figures first and still fails.

These are figures, not a check. Sign-off judges skew at the port registers on
its own.

Placed cpm_sync, no tree
------------------------

``4_cts.odb`` does not exist yet. On ``3_place.odb`` with ``3_place.sdc`` the run
stops as intended (16 s)::

   clock network: 0 buffers and inverters, 15 clock gates, 6329 clock pins
   largest fanout on the clock network: 4767 on clk
   FAIL no clock tree: 0 buffers, largest clock fanout 4767

With ``CLOCK_WITHOUT_TREE=1`` each corner took 28 s. The latencies are those of
one ``sg13g2_buf_8`` port driver on a 4,767-pin net and say nothing about the
tree to come. They show that all 6,329 sinks get an arrival and that 115 flops
are port registers (39 on the input side, 77 on the output side, one on both).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Slow min / max / mean (ns)
     - Fast min / max / mean (ns)
   * - all registers
     - 6,329
     - 7.262 / 12.212 / 8.049
     - 3.392 / 5.533 / 3.706
   * - port registers
     - 115
     - 7.262 / 10.908 / 8.044
     - 3.392 / 4.890 / 3.676

The utilization figures of this run read::

   stage         cells_um2   ties_um2    srams_um2     core_um2  utilization  density
   starting      1227220.2    52842.6     421241.4    3403992.2       48.43%   41.14%
   final         1363407.3    52784.5     421241.4    3387517.5       52.68%   45.96%

The two databases came from different flow runs, because ``build/flow`` was
being rebuilt at the time. The floorplan had a 2,256.96 x 1,508.22 um core and
the placement the earlier 2,251.68 x 1,504.44 um one, so the two rows should
not be compared. Without its tie cells the starting figure is 46.88%, which
agrees with the 46.88% that the outline step recorded for that floorplan. The
difference of 1.55 points is the 7,281 tie cells.

Routed gcd
----------

The clock-tree path was run on the flat gcd example of OpenROAD-flow-scripts,
built on ihp-sg13g2 under ``build/reports/gcd_flat`` (see "Network wiring
ratio"). Its tree has 14 buffers, including five dummy loads, and 35 sinks,
with a largest fanout of 8. Every run took under a second.

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Corner
     - Min (ns)
     - Max (ns)
     - Mean (ns)
     - Skew (ns)
   * - 4_cts, placement estimate
     - slow
     - 0.276
     - 0.281
     - 0.279
     - 0.005
   * - 4_cts, placement estimate
     - fast
     - 0.123
     - 0.127
     - 0.125
     - 0.004
   * - 6_final, 6_final.spef
     - slow
     - 0.265
     - 0.270
     - 0.268
     - 0.005
   * - 6_final, 6_final.spef
     - fast
     - 0.118
     - 0.122
     - 0.120
     - 0.004

In a design this small every flop lies within three cells of a port, so the
port-register rows equal the full rows.

The first SPEF run failed, because the report of unannotated drivers also lists
the outputs of the tree's five dummy loads, which drive nothing. Drivers
without a load are now skipped.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - placed ``cpm_sync``, no tree
     - ``FAIL no clock tree: 0 buffers, largest clock fanout 4767``
   * - flat gcd with the SPEF of the hierarchical build
     - ``FAIL 190 loaded drivers without parasitics and 309 partly annotated``
   * - SDC path that does not exist
     - ``FAIL cannot read .../none.sdc``
   * - ``CLOCK_CORNER=typical``
     - ``FAIL corner 'typical' is not slow or fast``

Not covered
-----------

- No clock tree of ``cpm_sync`` has been built, so its clock gates (15
  ``sg13g2_slgcp_1``) and SRAM sinks have not been seen under a real tree. gcd
  has neither.
- The flow writes one SPEF, so a ``6_final`` run at the fast corner times the
  same extracted RC as at the slow corner. Sign-off extracts minimum and
  maximum RC itself.
- The list of port registers was counted, not checked by hand against the
  ports.
