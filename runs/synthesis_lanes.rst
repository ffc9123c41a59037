First synthesis of the full RTL at three lane counts
====================================================

We synthesized the complete RTL at ``LANES`` = 3, 4 and 5 with the flow's own
settings (``make synth``, slang front end, ``ABC_AREA = 1``, slow-corner Liberty)
to pick the lane count whose cell count comes nearest the planned 33,000. Each
unit is kept as a module of its own through synthesis (``flow/synth_keep.tcl``),
so Yosys reports cells per unit. The RTL was the same for all three runs.

Cells per unit
--------------

Counts are taken from ``synth_stat.txt``. The second column of each pair leaves
out the buffers that ABC inserts, which the floorplan step removes
(``REMOVE_ABC_BUFFERS = 1``). Lane figures are for one lane, and lane SRAM area is
not counted in any row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - LANES = 3
     - LANES = 4
     - LANES = 5
   * - ``cpm_rx_port``
     - 300
     - 64 / 40
     - 64 / 40
     - 64 / 40
   * - ``cpm_config``
     - 500
     - 1,155 / 1,066
     - 1,051 / 956
     - 1,102 / 1,010
   * - ``cpm_farrow``
     - 2,500
     - 7,382 / 6,988
     - 7,382 / 6,988
     - 7,382 / 6,988
   * - ``cpm_power_chain``
     - 5,000
     - 11,909 / 11,004
     - 11,909 / 11,004
     - 11,909 / 11,004
   * - ``cpm_lane`` (each)
     - 4,000
     - 10,286 / 9,615
     - 10,286 / 9,615
     - 10,286 / 9,615
   * - ``cpm_reduce``
     - 5,000
     - 21,590 / 20,326
     - 23,572 / 22,234
     - 31,610 / 24,691
   * - ``cpm_loop_filter`` (carrier)
     - 750
     - 5,740 / 5,439
     - 5,740 / 5,439
     - 5,740 / 5,439
   * - ``cpm_loop_filter`` (timing)
     - 750
     - 5,277 / 4,988
     - 5,277 / 4,988
     - 5,277 / 4,988
   * - ``cpm_delay_line``
     - 1,500
     - 3,941 / 3,640
     - 3,965 / 3,662
     - 3,966 / 3,664
   * - ``cpm_tx_port``
     - 1,700
     - 6,593 / 5,976
     - 6,896 / 6,250
     - 7,144 / 6,471
   * - top level
     -
     - 26 / 18
     - 27 / 19
     - 28 / 20
   * - **total**
     - 34,000
     - **94,535 / 88,330**
     - **107,035 / 100,039**
     - **125,652 / 112,390**
   * - flip-flops
     -
     - 6,324
     - 7,039
     - 7,756

One lane with its share of the network costs about 12,000 cells, against the
4,000 planned. The lane itself accounts for 10,300 and the reduction grows by
2,000 to 8,000 per lane, since its winner compare is all pairs.

Lane count
----------

By the rule in the plan the choice is ``LANES = 3``, which is nearest 33,000,
and it is now the default of the RTL and the flow. Every lane count misses the
estimate by a factor of 2.7 to 3.8, so the size of the units is the real
finding of this run: the plan counted far fewer cells for the multipliers and
adders than this kit's library needs. Three lanes also keep the design within
signoff's size check (1.5 times the 66,000 cells of the specification's
limits). Both 3 and 4 lanes were taken on through floorplan and placement (see
"First placement of the full design").

Outline
-------

``flow/outline.tcl`` sizes the core from the scan-ready cell area, after dead
logic and ABC buffers are removed and every flip-flop is swapped for
``sg13g2_sdfrbpq_1``. The width is rounded up to whole sites (0.48 um) and the
height to whole rows (3.78 um). The core sits on the first site and row
boundary at least 10 um inside the die, which is 10.08 um in x and 11.34 um in y.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Scan-ready cell area (um2)
     - SRAM area (um2)
     - Core (um)
     - Die (um)
     - Starting utilization
   * - 3
     - 88,323
     - 1,167,377.7
     - 421,241.4
     - 2,251.68 x 1,504.44
     - 2,271.84 x 1,527.12
     - 46.90%
   * - 4
     - 100,031
     - 1,317,435.8
     - 514,421.9
     - 2,418.24 x 1,614.06
     - 2,438.40 x 1,636.74
     - 46.93%

The outline is computed afresh at each floorplan until RTL freeze, when the
frozen ``CORE_WIDTH`` and ``CORE_HEIGHT`` go into ``flow/floorplan.mk``. A row of
two lane SRAMs needs 1,630 um, which both cores give with over 600 um to spare.

Not checked
-----------

Timing after synthesis was not looked at. These counts are for the RTL as it
stood at this run, and units still under change will move them.
