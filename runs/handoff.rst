Hand-off views
==============

Final database of the second full pass
--------------------------------------

``make handoff`` on the final database of the second pass (RTL fa783d6, flow
d09cb1d) rebuilt every view from ``results/ihp-sg13g2/cpm_sync/eco/6_final.odb``
and ``6_final.gds`` in about 3 minutes with 4 threads: GDS, abstract LEF,
logic and physical netlists, one SPEF a corner, Liberty at the slow and the
fast corner (each written in a session with that corner alone), both mode
SDCs and the pin order. ``scripts/lib_table.py`` tabulates the Liberty port
timing in ``doc/integration.rst``. The views were not compared with the
sign-off run's timing.

The placed database
-------------------

The hand-off targets of ``flow/handoff.mk`` were run one by one on the placed
database of the three-lane flow (``3_place.odb`` of ``make place`` at commit
3ba95b8), with ``HANDOFF_ODB`` pointing at a copy of it and 4 threads. The
final database does not exist yet, so this run tests the scripts and gives
early views for the chip, not the views to hand off.

Results
-------

Times are wall clock for the whole make target, including about 3 s of
flow start-up per OpenROAD session.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``handoff-sdc``
     - both mode SDCs copied
     - 0.0 s
   * - ``handoff-pins``
     - 116 signal pins (61 west, 36 east, 19 south), 60 supply straps
     - 1.0 s
   * - ``handoff-lef``
     - ``MACRO cpm_sync``, 2,271.84 x 1,527.12 um, 118 pins
     - 8.8 s
   * - ``handoff-netlist``
     - logic and physical netlists, 113,921 instances each
     - 5.1 s
   * - ``handoff-lib``
     - slow and fast models, 116 signal pins, no combinational arcs
     - 37.6 s for both
   * - ``handoff-spef``
     - fails, the database has no routed wires
     - 2.8 s
   * - ``handoff-gds``
     - fails, there is no ``6_final.gds``
     - 0.0 s

The two netlists have the same instance count because the placed database
holds no fill or decap cells yet. Both Liberty files and the LEF were read
back into OpenROAD together with the technology LEF, and the Liberty files
into Yosys (``read_liberty -lib``), without error.

The models' SDC is ``constraints/func.sdc`` without its one
``set_driving_cell`` on ``clk``, which the make rule checks by counting lines::

   7d6
   < set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

Some arcs of the placed models, with an ideal clock and placement
parasitics (clock-to-output at 20 fF, interpolated from the tables):

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - ``det_tready`` setup / hold
     - 3.16 / -1.23 ns
     - 1.43 / -0.63 ns
   * - ``rx_*`` setup, worst bit
     - 1.25 ns
     - 0.52 ns
   * - ``clk`` to ``det_*``
     - 1.01 to 1.68 ns
     - 0.44 to 0.77 ns
   * - ``scan_en`` setup
     - 8.90 ns
     - 3.37 ns
   * - ``clk`` pin capacitance
     - 13.3 pF
     - 15.3 pF

The clock pin's capacitance is that of the unbuffered clock net of the placed
database and will fall to one buffer input once the tree is built. The
``det_tready`` setup of 3.16 ns leaves about 0.57 ns in the 7.142 ns period
after its 3.2 ns budget and the 0.21 ns setup uncertainty, before derates. The
specification expects about 2.4 ns after the buffer tree. This is before any timing repair,
so it is the first port path to watch when the design is routed.

Extraction
----------

OpenRCX finds nothing to extract on a placed database. Run by hand on the same
copy, it said::

   [WARNING RCX-0107] Nothing is extracted out of 114243 nets!
   [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

and openroad still exited with status 0. ``flow/handoff_spef.tcl`` therefore
stops with an error when no net has a routed wire, and the make rule also
checks that each SPEF holds a ``*D_NET`` record, so neither case can pass.

To run the extraction and the routed branch of the Liberty script at least
once, OpenROAD-flow-scripts' own ``gcd`` example for ihp-sg13g2 was taken to
``6_final`` in a scratch folder (4 min 44 s on 4 threads). On its
``6_final.odb``, ``flow/handoff_spef.tcl`` wrote a SPEF equal to the flow's
``6_final.spef`` apart from the date line (430 nets each), and a copy of
``flow/handoff_liberty.tcl`` without the ``scan_en`` line wrote both models
from that SPEF with propagated clocks. The same copy stopped as intended with
both corners loaded (``one corner per timing model, CORNERS is 'slow fast'``)
and with a routed database but no SPEF. ``flow/handoff_netlist.tcl`` removed
all 1,509 fill and decap cells from the logic netlist there.

Not run
-------

The GDS copy, the SPEF of ``cpm_sync`` and the models from that SPEF are
untested on this design, because it has not been routed. The ``handoff``
target as a whole fails on a placed database, as it should. The models have
not been compared with flat timing of the block in sign-off.
