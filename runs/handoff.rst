Hand-off views
==============

Liberty check at the output pin's own capacitance (after release 2.0)
----------------------------------------------------------------------

Release 2.0's ``make handoff-check`` failed the Liberty item at the slow
corner on three ``det_tdata`` clock-to-output arcs (worst ``det_tdata[7]``,
+0.026 ns, then ``det_tdata[17]`` +0.024 and ``det_tdata[30]`` +0.021). The
view was right and the check read it at the wrong load.

``write_timing_model`` sets the port loads aside while it writes the model.
It gives each output pin the capacitance of the port's own net inside the
macro, and it builds the clock-to-output table from the output buffer's
Liberty table along the buffer's load index, shifted so that the table gives
the flat arrival at exactly that capacitance. The table's index is therefore
the whole load on the net, inside and outside. OpenSTA adds the output pin's
capacitance to the chip's load, so a chip that puts 20 fF on ``det_tdata[7]``
reads the table at 24.9 fF. The check read it at the SDC's 20 fF alone.

Flat timing of ``fix/6_final.odb`` with the slow hand-off SPEF and the check's
``port_timing.sdc`` (``report_checks -to det_tdata[7]``)::

   0.2185    1.3759    1.1997    3.1495 ^ u_tx_port/det_tdata[7]$_SDFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
             1.3818    0.0741    3.2236 ^ output60/A (sg13g2_buf_1)
   0.0249    0.1800    0.4736    3.6972 ^ output60/X (sg13g2_buf_1)
             0.1800    0.0013    3.6985 ^ det_tdata[7] (out)
                                 0.0335   slack (MET)

The slow model has ``capacitance : 0.0049`` on ``det_tdata[7]`` and
``cell_rise`` 3.56458, 3.69184 and 3.75945 ns at 1.0, 23.4 and 39.0 fF. At
20 fF the table gives 3.6725 ns, at 24.9 fF 3.6983 ns. OpenSTA on a wrapper
netlist with the slow model alone, the same clock, output delay and 20 fF::

   0.0249    0.1857    3.6983    3.6983 ^ u_macro/det_tdata[7] (cpm_sync)
                                 0.0337   slack (MET)

   Net det_tdata[7]
    Total capacitance: 0.02490
   Driver pins
    u_macro/det_tdata[7] output (cpm_sync) 0.00490

Over all 77 outputs the wrapper's slack is within 0.6 ps of flat timing at
both corners. What the check missed is the pin capacitance times the rise
of the table below 23.4 fF: 4.9, 4.4 and 4.0 fF at 5.7, 5.6 and 5.4 ps a fF
on the three arcs over the tolerance. ``scan_out[0]`` has 4.5 fF, but its
table rises by 2.8 ps a fF, so it read 13 ps short.

``scripts/handoff_check.py`` now reads an output's table at the SDC's load
plus the pin's capacitance, and fails an output pin that gives no
capacitance. ``scripts/lib_table.py`` reads the tables of the integration
notes the same way, which moves the clock-to-output rows up by at most 0.01 ns.
The tolerance stays at 20 ps. The check was run with the arguments that
``make handoff-check`` passes, on release 2.0's views, final database and
sign-off timing (ns):

.. list-table::
   :header-rows: 1

   * - arc
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - ``det_tdata[7]`` clock-to-output
     - +0.026
     - +0.000
     - +0.009
     - +0.000
   * - ``det_tdata[17]`` clock-to-output
     - +0.024
     - +0.000
     - +0.008
     - +0.000
   * - ``det_tdata[30]`` clock-to-output
     - +0.021
     - +0.000
     - +0.007
     - +0.000
   * - worst of 151 arcs
     - +0.026, 3 over
     - +0.001, 0 over
     - +0.009, 0 over
     - +0.001, 0 over

::

   PASS  liberty  slow: 151 port arcs against flat timing, worst difference +0.001 ns (scan_out[1] clk-to-out), 0 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en
   PASS  liberty  fast: 151 port arcs against flat timing, worst difference +0.001 ns (scan_out[6] clk-to-out), 0 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en
   PASS hand-off views

Every other item gave the release run's lines. Two damaged copies of the
views fail as they should. With every ``det_tdata[7]`` delay of the slow model
0.05 ns longer::

   FAIL  liberty  slow: 151 port arcs against flat timing, worst difference -0.050 ns (det_tdata[7] clk-to-out), 1 over 0.02 ns; ...

With ``det_tdata[17]``'s capacitance set to 0 in the slow model and
``det_tdata[7]``'s removed from the fast one::

   FAIL  liberty  slow: 151 port arcs against flat timing, worst difference +0.024 ns (det_tdata[17] clk-to-out), 1 over 0.02 ns; ...
   FAIL  liberty  fast: 150 port arcs against flat timing, worst difference +0.001 ns (scan_out[6] clk-to-out), 0 over 0.02 ns; 0 arcs short of the budgets; no pin capacitance for 1 outputs (det_tdata[7]); ...

The views were not rebuilt, since neither ``flow/handoff_liberty.tcl`` nor
the model's SDC changed, and no whole ``make signoff`` has run with the new
check. The damaged copies are not a case of ``make handoff-check-fails``.
The register of ``det_tdata[7]`` still drives 0.22 pF of wire to its buffer
at the pin (1.38 ns of slew at ``output60/A``), within the cell's limits of
0.3 pF and 2.51 ns.

Hand-off SDCs with the reference written in (after release 1.0)
----------------------------------------------------------------

The hand-off SDCs were copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``. Both source ``/opt/signoff/sdc.tcl`` and take the
port delays' reference pin from ``at_mean_arrival``, so a chip team's STA,
which has no such file, could not read them. ``flow/handoff_sdc.tcl`` (f321e8e)
now reads each mode's constraints on the hand-off database with the corner's
hand-off SPEF, as sign-off does, takes the register that ``at_mean_arrival``
picked and writes its clock arrival into the port delays, one file per mode
and corner.

Which arrival to write was read from OpenSTA's search code and then tried. For
an input delay with a reference pin, OpenSTA seeds the port's arrival from the
clock path at that pin for each of max and min, so setup starts at the pin's
late arrival and hold at its early one. Output delays take the reference path
of the data path's own side the same way. A delay against the clock alone, with
a propagated clock, starts at the clock edge with no latency. We checked it on
``base/4_cts.odb`` of the rebuild (d8a7ce5) with placement parasitics at the
slow corner in the functional mode: the original SDC against copies with the
reference replaced by figures, 228 port slacks each (ns, worst difference from
the original)::

   reference written in             input setup  input hold  output setup  output hold
   late (-max) and early (-min)       +0.000       -0.000      -0.000        +0.000
   registers' mean, 2.1549            +0.107       +0.109      -0.107        -0.109
   late on both, 2.2617               -0.000       +0.215      +0.000        -0.215
   early on both, 2.0463              +0.215       -0.000      -0.215        +0.000
   early for -max, late for -min      +0.215       +0.215      -0.215        -0.215
   none (clock edge)                  +2.262       -2.046      -2.262        +2.046

With an estimated SPEF of the same database, ``sta`` on the logic netlist with
the generated file gave the slacks of OpenROAD with the original file within
0.07 ps (functional mode at both corners, shift mode at the slow corner).

The new check ``sdc`` in ``scripts/handoff_check.py`` runs ``sta`` on the
logic netlist, the corner's SPEF and Liberty and the hand-off SDC, and nothing
else. Sign-off's ``sta.tsv`` lists each endpoint's worst path rather than each
port's, so the check times every listed path that starts at an input or ends
at an output with a budget again, from the same start to the same end.

Rebuild of the release design
-----------------------------

``make handoff`` (one thread, 5 min 21 s for every view) and
``signoff run signoff/cpm_sync.toml --only timing -j 2`` (7 min 54 s, eight
checks passed, SIGNOFF PARTIAL as expected) ran on ``fix/6_final.odb`` of a
full rebuild of d8a7ce5. The generator and sign-off picked the same reference
registers::

   reference func slow: u_power_chain/g_square[0].u_square.r_sum_stage[2]$_DFF_P_/CLK, late 2.1086, early 1.9078, mean of the registers 2.0082 ns
   reference func fast: g_lane[0].u_lane/zq_sin[17]$_DFF_P_/CLK, late 0.9554, early 0.8644, mean of the registers 0.9099 ns

The shift mode picked the same registers with the same figures. The first try
of the check's ``sta`` sessions left ``scan_out[5]`` 27 ps off at the slow corner (setup +0.027,
hold -0.023 ns). The input net of its buffer carries three antenna diodes,
which the logic netlist left out with the other physical-only cells, so
``sta`` dropped their pins from the SPEF (439 warnings). The logic netlist now
keeps the 77 diodes (d7cfe3f; the netlist target ran again in 7 s). Then
``make handoff-check``::

   PASS  sdc      func slow: reference 2.109 late, 1.908 early (mean 2.008) ns; 287 port paths of 114 ports against sign-off, worst difference -0.0001 ns (- to det_tdata[3]), 0 over 0.02 ns; held by case analysis: scan_en
   PASS  sdc      func fast: reference 0.955 late, 0.864 early (mean 0.910) ns; 290 port paths of 114 ports against sign-off, worst difference -0.0001 ns (rx_tdata[4] to u_rx_port/pin_data[4]$_DFF_P_/D), 0 over 0.02 ns; held by case analysis: scan_en
   PASS  sdc      shift slow: reference 2.109 late, 1.908 early (mean 2.008) ns; 288 port paths of 114 ports against sign-off, worst difference -0.0001 ns (- to nco_tdata[14]), 0 over 0.02 ns; held by case analysis: scan_en
   PASS  sdc      shift fast: reference 0.955 late, 0.864 early (mean 0.910) ns; 290 port paths of 114 ports against sign-off, worst difference +0.0001 ns (- to det_tdata[0]), 0 over 0.02 ns; held by case analysis: scan_en

The other checks gave the release run's lines: outline, pins, supply, cells
(logic netlist 102,862 cells with the diodes) and antenna pass, Liberty passes
at the fast corner and misses by 1 ps on three ``det_tdata`` arcs at the slow
corner, the open item that ``signoff/pending`` lists. The whole check took
3 min 39 s on three cores, of which the four ``sta`` sessions took about
30 s each. Every input but ``scan_en`` (held by case analysis in both modes)
and every output has a path on both sides.

Fault case (``tests/faults/handoff_sdc_reference.sed``, in
``make handoff-check-fails``): the functional slow-corner file with the west
inputs' ``-max`` put back to the bare 4.64 ns budget::

   rx_tdata[0]      setup      3.102     0.994  +2.109
   FAIL  sdc      func slow: reference 2.109 late, 1.908 early (mean 2.008) ns; 287 port paths of 114 ports against sign-off, worst difference +2.1086 ns (rx_tdata[2] to u_rx_port/pin_data[2]$_DFF_P_/D), 27 over 0.02 ns; held by case analysis: scan_en

The other three files still pass in that run, and ``make handoff-check-fails``
passed with all three faults (pins, antenna, sdc) seen to fail, in 9 min 21 s.

What was not checked: the typical corner, which has no hand-off view; the
Liberty models against the new files (they keep ``timing_model.sdc``); the
chip's own STA tools other than OpenSTA. A metal-only ECO of the database will
need the views, SDCs included, built again from it.

Antenna values in the LEF (after release 1.0)
---------------------------------------------

``write_abstract_lef`` gives the macro's pins no antenna values, so a chip's
router and antenna check would take each net across the macro's edge as one
with neither gates nor diffusion inside. ``flow/handoff_lef.tcl`` now adds to
each signal pin the gate area (inputs) and diffusion area (outputs) that the
cell LEFs give for the cell pins on its net, and ``scripts/handoff_check.py``
has a new ``antenna`` check that sums them again from the database's
connections (``scripts/handoff_cells.tcl``, ``ports.txt``).

Run by hand on the release run's ``fix/6_final.odb`` (commit 5c2d944), with
the arguments that ``make handoff-check`` passes, the new LEF in place of the
release one and the release run's other views::

   antenna values written to 116 LEF pins (gate area: 39, diffusion only: 77, none: 0)
   PASS  antenna  116 ports; gate area on 39, diffusion area on 77 pins, as the cell LEFs sum on their nets; 0 differences

The other checks gave the release run's lines (outline, pins, supply and cells
pass; Liberty slow 21 ps on 3 arcs, fast 7 ps). The release run's LEF, which
has no antenna values, fails the new check (232 differences). Fault case
(``tests/faults/handoff_antenna_dropped.sed``, in ``make handoff-check-fails``):
with the gate area of ``rx_tdata[0]`` deleted the check gives
``FAIL  antenna ... 2 differences: rx_tdata[0]: gate area 0.0000 in the LEF,
0.1092 on its net; rx_tdata[0]: input without gate area``.

Release run views
-----------------

``make handoff`` and ``make handoff-check`` ran inside ``make signoff`` of the
release run (part 3, commit 5c2d944, ``fix/6_final.odb``; ``runs/release.rst``):
views in 1 min 44 s, the check in about 2 min. With the port buffers at their
pins and the hand-off SPEF extracted as sign-off does it::

   PASS  outline  LEF 2288.640 x 1538.460, pin-order file 2288.640 x 1538.460, GDS box (0.000, 0.000) to (2288.640, 1538.460) um
     LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; top edge 1527.750 um; TopMetal2 free
   PASS  pins     116 LEF signal pins, 116 in the pin-order file, 116 GDS labels; 0 differences
   PASS  supply   LEF VDD 60, VSS 60 shapes; pin-order file VDD 60, VSS 60
   PASS  cells    database 271,093, physical netlist 271,093, logic netlist 102,785; left out of the logic netlist: 102,342 sg13g2_decap_8, 27,091 sg13g2_fill_1, 22,685 sg13g2_fill_2, 16,026 sg13g2_decap_4, 77 sg13g2_antennanp, 73 sg13g2_fill_4 and more
   FAIL  liberty  slow: 151 port arcs against flat timing, worst difference +0.021 ns (det_tdata[18] clk-to-out), 3 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en
   PASS  liberty  fast: 151 port arcs against flat timing, worst difference +0.007 ns (det_tdata[18] clk-to-out), 0 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en
   FAIL hand-off views: liberty

Excerpt at the slow corner (ns)::

   port             arc          model | slack, model    flat    diff | budgets, model sign-off    diff
   det_tdata[0]     clk-to-out   4.006 |       -0.274  -0.293  +0.019 |          1.734    1.504  +0.230
   det_tready       setup        1.208 |        2.524   2.524  -0.000 |          0.516    0.280  +0.235
   rx_tdata[0]      setup       -0.844 |        3.136   3.136  -0.000 |          1.128    0.994  +0.134
   rx_tdata[0]      hold         0.963 |       -1.013  -1.013  -0.000 |          0.995    0.653  +0.342
   nco_tvalid       clk-to-out   2.707 |       -0.415  -0.424  +0.009 |          1.593    1.439  +0.154
   scan_out[0]      clk-to-out   3.285 |        0.047   0.038  +0.009 |          2.055    1.872  +0.183

What remains:

- The largest output difference fell from 0.95 ns (third pass) to 21 ps at the
  slow corner and 7 ps at the fast one. Three ``det_tdata`` arcs stay 1 ps
  over the check's 20 ps tolerance, which was set before this run; it stays,
  and the item is listed in ``signoff/pending``. Their buffers stand just
  inside the core, about 10 um from the pin, and the model counts that wire
  as external load.
- Every input arc equals flat timing, and no arc misses the port budgets.
  Sign-off's slack of the same ports is lower by the derates (0.95 / 1.05) that
  the models leave to the chip: 0.12 to 0.36 ns at the slow corner, 0.04 to
  0.14 ns at the fast one. The models rest on the SRAMs' slow and fast Liberty
  views and on their abstract LEF; the SRAMs' internal timing is the kit's.
- ``scan_en`` arcs are in the models but have no timed path in flat timing,
  since the functional SDC holds the port at 0; they are not compared.
- The LEF leaves the top 10.71 um of the macro open on every layer.

Third pass views read against each other
----------------------------------------

``scripts/handoff_check.py`` (commit 82d6a9a) read the hand-off views of the
third pass (``make handoff`` on ``eco/6_final.odb`` of commit 544ea92, RTL
541e46e) against each other, the final database and the whole sign-off run of
the same database. Run by hand with the arguments that ``make handoff-check``
passes; 61 s, most of it two flat timing sessions.

::

   PASS  outline  LEF 2288.640 x 1538.460, pin-order file 2288.640 x 1538.460, GDS box (0.000, 0.000) to (2288.640, 1538.460) um
     LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; top edge 1527.750 um; TopMetal2 free
   PASS  pins     116 LEF signal pins, 116 in the pin-order file, 116 GDS labels; 0 differences
   PASS  supply   LEF VDD 60, VSS 60 shapes; pin-order file VDD 60, VSS 60
   PASS  cells    database 272,318, physical netlist 272,318, logic netlist 104,639; left out of the logic netlist: 100,692 sg13g2_decap_8, 27,500 sg13g2_fill_1, 23,216 sg13g2_fill_2, 16,029 sg13g2_decap_4, 117 sg13g2_antennanp, 110 sg13g2_fill_4 and more
   FAIL  liberty  slow: 151 port arcs against flat timing, worst difference +0.952 ns (det_tuser clk-to-out), 42 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en
   FAIL  liberty  fast: 151 port arcs against flat timing, worst difference +0.391 ns (det_tuser clk-to-out), 40 over 0.02 ns; 0 arcs short of the budgets; no arc or no timed path for scan_en

The Liberty comparison forms each port's slack from the model's arc and the
model's constraints (port delays from the ``clk`` pin, no derates), and times
the same ports flat on the final database with the hand-off SPEF of the
corner and the same constraints (``scripts/port_slack.tcl``). Excerpt at the
slow corner (ns)::

   port             arc          model | slack, model    flat    diff | budgets, model sign-off    diff
   det_tdata[0]     clk-to-out   2.462 |        1.270   0.808  +0.462 |          3.300    2.599  +0.700
   det_tuser        clk-to-out   2.571 |        1.161   0.210  +0.952 |          3.191    1.901  +1.290
   det_tready       setup        1.044 |        2.688   2.688  +0.000 |          0.658    0.260  +0.398
   rx_tdata[0]      setup       -0.840 |        3.132   3.132  +0.000 |          1.102    0.981  +0.121
   rx_tdata[0]      hold         0.963 |       -1.013  -1.013  +0.000 |          1.017    0.662  +0.356
   nco_tdata[0]     clk-to-out   2.376 |       -0.084  -0.099  +0.015 |          1.946    1.761  +0.185
   scan_out[0]      clk-to-out   3.060 |        0.272   0.260  +0.012 |          2.302    2.004  +0.298

What it showed:

- Every input arc (setup and hold) equals flat timing to the picosecond at
  both corners, and no arc misses the port budgets once the reference latency
  is added ("budgets, model").
- The clock-to-output arcs of 42 outputs (slow) read up to 0.95 ns shorter
  than flat timing. Each of them has its port buffer far from its pin: the
  ``det_`` buffers stood about 850 um from the east edge next to their
  registers, each ``sg13g2_buf_1`` driving about 0.2 pF of wire to the pin
  (sign-off: 1.138 ns through ``output32`` for ``det_tdata[10]``, slew 1.5 ns
  at the pin). The timing model takes the port net's wire as external load
  and leaves it out of the arc. Outputs whose buffer stands at the pin
  (``scan_out``, most ``nco_tdata``) agree within 15 ps. Cause fixed in the
  flow (a76416c: port buffers next to their pins after global placement);
  the check reads the next pass's views.
- Sign-off's slack of the same ports differs from the model's under the
  budgets by the derates (0.95 early and 1.05 late on every cell and net,
  which the models leave to the chip) on top of the wire above: 0.12 to
  0.40 ns on inputs at the slow corner. This column is printed, not judged.
- The hand-off SPEF of that pass was the nominal extraction with the kit's
  via resistance, one file for both corners, while sign-off scales the
  capacitance (1.12 slow, 0.88 fast) and sets its own cut resistances. The
  hand-off extraction now uses the same rules as the ECO's, which matched
  sign-off (044407d).
- ``scan_en`` has no timed path in flat timing, where the functional SDC holds
  it at 0; its model arcs are not compared.
- The LEF's obstructions end at y = 1,527.75 um, the top of the supply straps,
  so the top 10.71 um of the macro, where nothing of it is drawn, is open to
  the chip's router on every layer.

``make handoff-check-fails`` gave the same check a LEF with ``det_tdata[0]``
on Metal2 instead of Metal3 (``tests/faults/handoff_pin_moved.sed``); it
failed as it should::

   FAIL  pins     116 LEF signal pins, 116 in the pin-order file, 116 GDS labels; 3 differences: det_tdata[0]: pin-order file Metal3 (2288.14, 735.42) outside LEF Metal2 (2287.64, 735.32, 2288.64, 735.52); det_tdata[0]: no GDS pin shape Metal2 (2287.64, 735.32, 2288.64, 735.52); det_tdata[0]: no GDS label on Metal2 inside (2287.64, 735.32, 2288.64, 735.52)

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
