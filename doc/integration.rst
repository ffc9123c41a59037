Kaolinite-CPMSYNC integration notes
===================================

``cpm_sync`` is one flat IHP SG13G2 macro with a single clock, ``clk``, at
140 MHz. The receiver carries two copies, one per diversity channel, each
between the down-converter (west edge) and the trellis detector (east edge).
Both copies are the same macro with the same views, and it must drop into
either channel slot unchanged. These notes give what the chip needs for that.
The behaviour at the ports is specified in the Kaolinite-CPMSYNC interface
specification, and the sections named below are from that document unless the
specification is named.

These notes hand off release 2.6. Its RTL is that of commit 27a57e5, and its
layout and views were built by one ``make signoff`` from a clean clone of
commit cdccad0 (``runs/release_2_6.rst``). The build folder of that run held
release 2.5's stage outputs up to the second fix round, and since their
inputs' content was unchanged the run kept them. The run itself did the third
fix round ``fix3``, the final stage, the hand-off views, the sign-off command,
the stricter antenna check, the own scripts and the hand-off check. Its
sign-off command ended in SIGNOFF PASS with 29 checks passed. Every figure in
these notes comes from that run, its final database ``fix3/6_final.odb`` and
the hand-off views that it built, unless a figure names another source.
Figures that rest on the SRAMs' abstract views or on models that exist at one
corner only are marked as estimates.

Hand-off views
--------------

``make handoff`` writes every view under ``build/flow/handoff/`` from the
final database; ``make handoff-check`` reads them against each other, the
database and the sign-off run (``runs/handoff.rst``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - target
   * - ``cpm_sync.gds``
     - layout, the flow's ``6_final.gds`` with the SRAMs merged in
     - ``handoff-gds``
   * - ``cpm_sync.lef``
     - abstract with pins, supply straps and obstructions
     - ``handoff-lef``
   * - ``cpm_sync_slow.lib``, ``cpm_sync_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C (the SRAMs' fast view is at -55 C)
     - ``handoff-lib``
   * - ``cpm_sync.v``, ``cpm_sync_physical.v``
     - netlist without fill, decap and tap cells (antenna diodes kept), and with every cell and its supply pins
     - ``handoff-netlist``
   * - ``cpm_sync_slow.spef``, ``cpm_sync_fast.spef``
     - extracted parasitics, with sign-off's capacitance factors (1.12 slow, 0.88 fast) and cut resistances
     - ``handoff-spef``
   * - ``cpm_sync_func_slow.sdc``, ``cpm_sync_func_fast.sdc``, ``cpm_sync_shift_slow.sdc``, ``cpm_sync_shift_fast.sdc``
     - the block's constraints in each mode, with the port budgets' reference written in for each corner
     - ``handoff-sdc``
   * - ``cpm_sync_pins.txt``
     - every port with its edge, order, layer and position, and the supply straps
     - ``handoff-pins``
   * - ``cpm_sync_scan_chains.txt``
     - every scan chain from ``scan_in`` to ``scan_out``, one flip-flop a line, as the placement stage stitched it (the scan shift check of the release run shifts every chain of the final database in that order)
     - ``handoff-scan``

Placement in the channel slots
------------------------------

The die is 2,288.64 x 1,538.46 um, long side east-west, and the core runs
from (10.08, 11.34) to (2,278.56, 1,527.12) um. The LEF's size is the die. The
outline was frozen at RTL freeze (``flow/floorplan.mk``).

Both copies are placed in the same orientation, R0: the west edge, with the
``rx_`` and ``nco_`` pins, faces the down-converter, and the east edge, with
the ``det_`` pins, faces the detector. The south edge carries clock, reset and
scan; the north edge has no pin.

If a slot has the down-converter to the east, place the macro MY (mirrored
about the vertical axis). The west and east pin groups then swap edges, a pin
at x moves to 2,288.64 - x, and the order along each edge is unchanged from
north to south. The south group stays where it is (x = 1,127.04 to 1,161.60 um), in reverse
order from west to east.
The supply straps move with the mirror (section "Supply"). MX or R180 would
put the south group on the north edge, away from the chip's clock and scan
routing, and is not meant to be used. No view depends on the orientation.

Halo and keep-out: the macro keeps its own cells 10.08 um inside its west and
east edges and 11.34 um inside the south and north edges, so chip cells may
abut the die edge without breaking a well or implant rule. The LEF obstructs
Metal1 to TopMetal1 from y = 0 to 1,527.75 um over the whole width, and
leaves TopMetal2 to the chip; the top 10.71 um strip of the die, where the
macro draws nothing, is open on every layer. In front of each pin group the chip should keep
a placement blockage about 10 um deep along the group's span, so that its
router reaches every pin on the pin's own layer without a detour.

Pins
----

Signal pins are placed on three edges. The pin-order file lists them edge by
edge, in order along the edge, with the position of each pin center measured
from the lower left corner of the die. West and east edges are listed north to
south, the south edge west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - pitch
     - span along the edge
   * - west
     - ``rx_tdata[23:0]``, ``rx_tuser``, ``rx_tlast``, ``rx_tvalid``, ``rx_tready``, ``nco_tdata[31:0]``, ``nco_tvalid``
     - 61
     - Metal3
     - 3.36 um
     - y = 869.82 down to 668.22 um
   * - east
     - ``det_tdata[31:0]``, ``det_tuser``, ``det_tlast``, ``det_tvalid``, ``det_tready``
     - 36
     - Metal3
     - 2.52 um
     - y = 813.54 down to 725.34 um
   * - south
     - ``scan_in[0:7]``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out[0:7]``
     - 19
     - Metal2
     - 1.92 um
     - x = 1,127.04 to 1,161.60 um

Each pin is 1.0 um deep into the die and 0.2 um wide, on a routing track. The
``clk`` pin is at x = 1,144.32 um, in the middle of the south group, where the
channel between the south SRAMs leads the clock to the center. Every other
port has a buffer of its own inside the macro, at most 46 um of wire from its
pin.

Each signal pin of the LEF gives the antenna areas of what stands on its net
inside the macro, summed from the cell LEFs (``flow/handoff_lef.tcl``): an
input its gate area (``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA``; 0.109 to
0.213 um2 on every input but ``clk``, and 2.90 um2 on ``clk``), an output
the diffusion area of its driver (``ANTENNADIFFAREA``, 0.709 um2 for the
``sg13g2_buf_1`` port drivers and 0.707 um2 for the ``sg13g2_buf_2`` drivers
of ``scan_out``). The wire from the pin to its cells inside the macro is not
given (no ``ANTENNAPARTIALMETALAREA``). It is at most 46 um long on every port
except ``clk``, whose wire runs 980 um from the pin to two ``sg13g2_buf_16``
clock buffers near the die's center. The chip's antenna check reads these
values, and a long chip-level wire into an input needs the chip's own diode,
as on any gate of that area.

Inside the macro, the flow gives each of the 1,282 SRAM input pins and the
288 gates that SRAM outputs drive an ``sg13g2_antennanp`` of its own within
60 um where there is room. In the final layout 1,562 of them have one. The
other 8 are left without a diode of their own within 60 um after every
legalisation. They are five tied pins of ``u_sram_odd`` and the D inputs of
the ``u_delay_line`` registers ``word_odd[38]``, ``word_odd[40]`` and
``word_odd[41]``. A stricter copy
of the kit's antenna deck, which counts a driver's or diode's diffusion only
from the metal that joins it to the gate and reads the gates and wire inside
the SRAMs from the GDS (``make antenna-strict``, part of ``make signoff``,
described in ``runs/antenna.rst``), finds no marker on the GDS (0 markers on
31 rules), including the nets of these 8.

Supply
------

The block's supply pins are its vertical TopMetal1 straps: 60 for ``VDD`` and
60 for ``VSS``, each 4.0 um wide. Every strap spans at least y = 11.12 to
1,527.34 um, and the pin-order file gives the exact ends of each. The pairs
repeat every 37.62 um. In R0 the first
``VSS`` strap is centered at x = 30.08 um from the macro origin and each
``VDD`` strap lies 8.0 um east of its ``VSS`` strap; the last ``VDD`` strap is
at x = 2,257.66 um. Mirrored (MY), the first ``VSS`` strap is at x = 2,258.56
um and each ``VDD`` strap lies 8.0 um west of its ``VSS`` strap. The pin-order
file lists every strap.

TopMetal2 is the chip's. The macro is fed where the chip's TopMetal2 straps
cross the TopMetal1 pins of the same net, so in either slot every TopMetal1
strap must be crossed by at least one TopMetal2 strap of its net; horizontal
TopMetal2 straps that span the macro's width do that in both orientations.

The limit for static drop is 36 mV (3%) per rail, shared between the block and
the chip. Sign-off's static analysis took every TopMetal1 strap as a source
along its whole length, with the workload's activity at the typical corner
(110.6 mW), and read 1.83 mV (0.153%) on ``VDD`` and 3.91 mV (0.326%) on
``VSS``. The drop with the chip's crossings can only be computed once the
chip's TopMetal2 pitch is fixed, and it adds to the chip's own drop. The SRAMs' share of the
current comes from their abstract power model, so the drop is an estimate.

Decoupling capacitance is inside the macro. Its rows hold 96,648
``sg13g2_decap_8`` and 15,828 ``sg13g2_decap_4`` cells wherever no logic
stands. The macro carries no metal fill on any layer (section "Metal fill and
density").

Metal fill and density
----------------------

The macro carries no metal fill on any layer. Density is judged on the chip,
and the chip's own fill pass has to run over the macro's area anyway, because
TopMetal2 above it is the chip's and the global figures count the whole die.
Fill drawn inside the macro would be fixed shapes that the chip's fill can't
balance against its neighbours. On an early layout of this block that was
never released, fill on Metal1 to TopMetal1 made the GDS several times larger,
and the design rule decks ran for 2 h 27 min of a 2 h 40 min sign-off run
(``runs/signoff.rst``). Fill was not tried on release 2.6, whose decks ran for
2,576 s without it. The chip's fill must therefore treat the macro like any
other area, keep the fill rules' spacing to the macro's wires and
leave TopMetal1 over the supply straps to the chip's own grid.

Clock
-----

``clk`` enters at the south pin and is buffered inside the macro. The timing
models give the insertion delay from the pin to the registers as clock tree
paths, and ``scripts/clock_report.tcl``, run at both corners in the release
run on the final database and the hand-off SPEF, gives the registers'
arrivals:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - insertion delay, models' clock tree path, min to max
     - 1.62 to 2.36 ns
     - 0.76 to 1.10 ns
   * - registers' arrival, min / mean / max
     - 1.734 / 2.030 / 2.424 ns
     - 0.792 / 0.930 / 1.103 ns
   * - skew at the 115 port registers
     - 0.262 ns (0.165 ns from their mean)
     - 0.145 ns (0.086 ns from their mean)
   * - ``clk`` pin capacitance in the model
     - 155 fF
     - 134 fF

The chip drives ``clk`` with an ``sg13g2_buf_8`` or stronger, as the SDCs
assume, and must deliver the edge to its own registers that talk to the macro
about as late as the macro's mean register arrival, since the port budgets
below count from there. With a different latency the budgets shift by the
difference. Sign-off's clock checks on the macro alone pass, with 6,852 clock
pins on the tree. Sign-off measures port skew as the largest distance of a
port register's arrival from the mean of all registers, which is 0.187 ns at
the slow corner against a limit of 0.5 ns, and reads a worst clock slew of
99.4 ps against 150 ps.

Reset
-----

``rst_n`` is synchronous and active low, and one cycle low is enough. A low
level sampled at edge r resets the block at edge r+2. ``rx_tready`` is low
from edge r+1, so a beat accepted at edge r or r+1 is dropped and none is
accepted while the block is in reset, and ``nco_tvalid`` and ``det_tvalid``
are low from edge r+2. After ``rst_n`` is sampled high at edge q,
``rx_tready`` rises after edge q+2, so the first beat can be accepted at edge
q+3. A status packet cut by reset ends without
``det_tlast``, so the detector must drop a packet whose ``det_tvalid`` falls
before its last beat. The full rules are in section "Reset" and in the table
of section "Where requests meet".

Scan
----

Full scan has eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
The ports sit on the south edge in the order ``scan_in[0]`` to ``scan_in[7]``
(west to east), then ``rst_n``, ``clk``, ``scan_en``, then ``scan_out[0]`` to
``scan_out[7]``. The chip shifts the chains at up to 25 MHz with ``scan_en``
at 1, and holds ``scan_en`` at 0 in functional operation.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - flip-flops
   * - 0
     - 855
   * - 1 to 7
     - 856

The chains are stitched by location in the placement stage
(``flow/scan_stitch.tcl``), so the order of flip-flops follows placement and
not the RTL. The hand-off file ``cpm_sync_scan_chains.txt`` lists every chain
from ``scan_in`` to ``scan_out``, one flip-flop a line, and the chip's test
patterns must be generated from it.

Port timing
-----------

The functional mode (``func``) runs ``clk`` at 140 MHz (7.142 ns) with
``scan_en`` held at 0. The scan shift mode (``shift``) runs it at 25 MHz
(40 ns) with ``scan_en`` held at 1. Both SDCs assume the following at the
macro's ports, and the chip must provide no worse.

.. list-table::
   :header-rows: 1

   * - ports
     - driven by
     - load
     - budget outside the macro, func, max / min
     - budget outside the macro, shift, max / min
   * - ``rx_*`` inputs, ``nco_*`` and ``rx_tready`` outputs
     - ``sg13g2_buf_4``
     - 20 fF
     - 4.64 ns / 0 ns
     - 20 ns / 0 ns
   * - ``det_tready`` input, ``det_*`` outputs
     - ``sg13g2_buf_4``
     - 20 fF
     - 3.2 ns / 0 ns
     - 20 ns / 0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``sg13g2_buf_4``
     - 20 fF
     - 3.6 ns / 0 ns
     - 20 ns / 0 ns
   * - ``clk``
     - ``sg13g2_buf_8``
     -
     -
     -

The budgets count from the mean clock arrival at the macro's registers, not
from the ``clk`` pin. The block's own constraints find that arrival when they
are read: they pick the register whose clock arrives nearest the registers'
mean and name its clock pin as the reference pin of every port delay. The
hand-off SDCs carry the same budgets with that register's arrival written in
as figures, so OpenSTA reads them with the hand-off netlist, SPEF and Liberty
alone. There is one file for each mode and corner, because the arrival differs
by corner and the reference register is picked in each mode:

.. list-table::
   :header-rows: 1

   * - file
     - reference register (clock pin)
     - late arrival
     - early arrival
     - registers' mean
   * - ``cpm_sync_func_slow.sdc``, ``cpm_sync_shift_slow.sdc``
     - ``u_tx_port/skid_data[7][21]$_DFFE_PP_/CLK``
     - 2.1317 ns
     - 1.9287 ns
     - 2.0302 ns
   * - ``cpm_sync_func_fast.sdc``, ``cpm_sync_shift_fast.sdc``
     - ``g_lane[0].u_lane/oldest_word[39]$_DFF_P_/CLK``
     - 0.9761 ns
     - 0.8832 ns
     - 0.9297 ns

With a propagated clock, OpenSTA counts a port delay that has a reference pin
from the clock's arrival at that pin, the late arrival for ``-max`` and the
early one for ``-min``, at inputs and outputs alike. A delay against the clock
alone counts from the clock edge at the ``clk`` pin. Each hand-off file
therefore adds the late arrival to the ``-max`` input delays and the early
arrival to the ``-min`` ones, and subtracts them from the output delays (the
west inputs at the slow corner become 6.7717 ns ``-max`` and 1.9287 ns
``-min``). The arrivals include the derates of the SDC (0.95 early, 1.05 late)
and hold only with the clock tree propagated, which the files set. Clocks,
uncertainty, derates, case analysis, drivers, loads and fanout are those of
the mode's constraints. A chip team times the macro alone with the file of the
mode and corner, ``cpm_sync.v`` and that corner's SPEF and Liberty;
``make handoff-check`` does the same in OpenSTA and finds sign-off's slack
within 0.1 ps on every port path of both modes at both corners
(``runs/handoff.rst``). In the release run it compared 279 to 283 port paths
per file.

The figures above come from ``make handoff`` on ``fix3/6_final.odb`` in the
release run (``runs/release_2_6.rst``). They change with the database,
so the files of the database that is handed off must be used, never these
numbers typed into an SDC.

The timing models carry setup and hold checks for every input against the
rising edge of ``clk`` and clock-to-output arcs for every output, each timed
from the ``clk`` pin. There are no combinational arcs. Each corner was
written in an OpenROAD session with only that corner's Liberty and SPEF
loaded. The clock pin's driving cell and the derates are left out of the
models, so that the chip counts its own; ``scan_en`` is not held, so one model
per corner serves both modes, and the chip sets ``scan_en`` by its own case
analysis. The models' area is the sum of the cell areas, not the die area of
the LEF.

The final models read as follows (``scripts/lib_table.py`` on
``cpm_sync_slow.lib`` and ``cpm_sync_fast.lib`` of the release run,
clock-to-output at 20 fF of chip load).
They carry the tree's insertion delay: clock-to-output grows by it, input
setup shrinks by it and can be negative, and input hold grows by it.

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - ``rx_*`` setup, worst bit
     - -0.60 ns
     - -0.36 ns
   * - ``rx_*`` hold, worst bit
     - 1.32 ns
     - 0.66 ns
   * - ``det_tready`` setup
     - 1.24 ns
     - 0.24 ns
   * - ``det_tready`` hold
     - 0.98 ns
     - 0.53 ns
   * - ``rst_n`` setup
     - -1.06 ns
     - -0.61 ns
   * - ``clk`` to ``det_*``
     - 2.76 to 3.30 ns
     - 1.25 to 1.41 ns
   * - ``clk`` to ``nco_*`` and ``rx_tready``
     - 2.34 to 3.05 ns
     - 1.04 to 1.32 ns
   * - ``clk`` to ``scan_out``
     - 2.63 to 3.16 ns
     - 1.16 to 1.41 ns

What the chip must meet, from these arcs: in ``func`` an input must arrive at
the pin no later than 7.142 ns less its setup arc and the clock uncertainty
after the ``clk`` edge at the pin, and stay until its hold arc after that
edge; an output is valid its clock-to-output arc after the edge at the pin.
In ``shift`` the same arcs hold against the 40 ns period, which leaves every
scan port more than 15 ns of margin.

Each output pin of a model carries the capacitance of its own net inside the
macro (``det_tdata[7]``: 1.1 fF slow, 0.9 fF fast), and the clock-to-output
tables are indexed by the whole load on that net. OpenSTA adds the pin's
capacitance to the chip's load on the net, and a chip flow in another tool
must do the same. With 20 fF of chip load, ``det_tdata[7]`` is read at
21.1 fF and gives 2.763 ns at the slow corner. Read at 20 fF alone it would
give 2.758 ns, 5 ps short. ``make handoff-check`` compares every arc, read
this way, with flat timing of the final database under the same constraints
(151 arcs at each corner, every one within 1 ps), and with
sign-off's slack of the same ports, which is lower by the derates
(``runs/handoff.rst``).

The ``det_tready`` path
-----------------------

``det_tready`` is the only input that is not captured by a register at its
pin. It goes through a buffer tree straight to the load enable of the
``det_`` output registers and to the read of the east skid FIFO, because the
``det_`` registers load at every edge where ``det_tvalid`` is low or
``det_tready`` is high (interface specification, section "East port"). A
registered ready would learn of a transfer one edge late and would drop and
repeat beats.

For the chip this means that the detector's ready must arrive within its
3.2 ns budget at every edge, and that its setup check ends inside the macro
(1.24 ns at the slow corner in the final model, which counts from
the ``clk`` pin). The path ends at registers, so it forms no combinational
loop with the detector, whatever the detector does with ``det_tvalid``. The
macro's ``det_tvalid`` never depends on ``det_tready`` in the same cycle.

Input level
-----------

The power chain raises the sample to the 16th power, so it accepts only a
narrow input level for each setting of the ``SHIFT`` register. With the
default ``SHIFT`` of 0xBABB (shifts 11, 11, 10 and 11), a constant-envelope
input must have a magnitude of 1,650 to 1,870 LSB, about -1.9 to -0.8 dBFS,
a window of about 1.1 dB. At 1,880 LSB the third squaring already saturates.
For another nominal level the shifts are chosen by the rule in the
specification, section "Power chain", and written at address 0x01
(section "Configuration registers"). The down-converter's gain control must
therefore hold the level within this window. Full-scale samples are legal and
only saturate.

Status requests
---------------

A status request is a configuration packet (``rx_tuser`` high) whose first
beat has address 0x80 and which has exactly ``LANES`` + 4 beats, seven with
three lanes, ending with ``rx_tlast``. It writes no register. A request of
another length, or one that arrives while a reply is pending, is ignored. The
reply leaves on the east port as one contiguous packet of the same length,
with ``det_tuser`` high on every beat and ``det_tlast`` on the last. Because
the request left as many gaps in the sample stream as the reply has beats,
a reply under sustained traffic costs no throughput. Beat contents and timing
are in section "Status requests and replies".

Power
-----

On the bench's workload at the typical corner (1.20 V, 25 C), with activity
from a simulation of the gate-level netlist without cell delays in the same
run, sign-off reads 110.6 mW. Of that, 76.3 mW is internal, 34.1 mW switching
and 0.10 mW leakage. By group, the clock network takes 36.9 mW, the registers
36.8 mW, the logic 31.1 mW and the SRAMs 5.8 mW.
The SRAMs' part rests on their own power model and is an estimate; glitch
power is left out, since the activity comes from a simulation without cell
delays.

Open misses and what they mean for the chip
-------------------------------------------

Unless a figure names another source, the model and RTL figures below come
from the release run's own scripts (``make acquisition``, ``make lock-runs``,
``make lock-loss`` and ``make timing-runs`` in ``make signoff`` at cdccad0),
which run the reference model and the RTL of 27a57e5.

- Blind acquisition (requirement 1) is not met: the timing loop pulls in only
  from within about 1/8 sample of a symbol start, and in the reference model
  23 of 320 starts lock within 2,048 index cycles. The receiver must bring the
  sample timing near alignment before it relies on the lock bit (``det_tdata[26]``,
  and bit 23 of status beat 0), or
  expect long or failed acquisition from a blind start.
- Lock is not set on noise at the nominal level, but it waits for a full
  window, a positive coherence average and 128 stable cycle ends: from the
  true alignment at a lane's center the model first sets it after 576 to
  1,342 index cycles (median 756.5) without noise, and after 624 to 1,443
  (median 836) at 30 LSB rms, in 79 of 80 runs. These times were not
  measured on release 2.6 (model of 27a57e5). They come from the model of
  feba0a3, an earlier RTL that was never released (``runs/lock_walk.rst``).
  Half a lane step off the center lock comes in fewer runs, and at the edges
  of the lanes' range hardly at all. Once set, lock holds through fades of the
  signal while winner, index position and strobes stay right.
- After the signal ends, lock stays set for up to several hundred index
  cycles, also on samples and status replies whose 512-symbol window holds
  noise alone. In the model's signal-loss runs of ``make lock-runs`` this
  happened in 36 of 80 runs at three and five lanes, with lock last set up to
  759 index cycles after the signal ended, and the RTL's signal-loss runs of
  ``make lock-loss`` show it at both lane counts (``runs/lock_loss.rst``). Over
  one window the signal at a lane's center can look no more coherent than
  noise, so the receiver should not take the lock bit as proof that a signal
  is present within about 760 index cycles after it may have ended.
- Under a 40 ppm drift of the symbol clock, 15 of the 64 drift runs of
  ``make timing-runs`` (90,000 samples each, at three and five lanes) have
  locked strobes more than 1/8 sample from a symbol start. In six of them
  the timing loop slides to another stable point before lock, through long
  fades of the lines, and lock is then held with most strobes a quarter,
  half or a whole sample off (13,400 to 17,800 strobes per run). In the
  others 94 to 964 strobes lie off. Every symbol gets one strobe. The detector should not rely on the
  strobes' timing to better than about a quarter sample under such a drift.
- At a lane's center from the true alignment, 49 of the 8,000 center runs of
  ``make timing-runs`` at three and five lanes fail. In 47 a neighbor or the
  mirror lane takes the win for a while, mostly before lock or during a deep
  fade (the lane bits of status beat 0 and the lane term of ``nco_tdata``
  show it), and in 5 lock is held for a while at a wrong index position.
  Away from the true alignment, in the blind starts of ``make acquisition``,
  the lock flag stands at a wrong alignment at 95,257 cycle ends against
  21,333 at a right one, so the detector should confirm the index position
  from its own metrics before it trusts the tag; a held lock lasts until the
  disagreeing cycle ends have used up its count.
- The network wiring ratio (requirement 6) is not met. In the release run
  (``scripts/wiring_ratio.sh``), 3,675 of 21,780 nets route longer than 1.3
  times their Steiner tree at placement.
  It is a layout figure inside the macro with no effect at the ports; timing
  and sign-off include those wires.
- Setup inside the macro closes with 84 ps to spare at the slow corner and
  hold with 51 ps at the fast corner (the release run's sign-off, derates
  0.95 / 1.05). The chip sees neither figure directly, but a supply drop larger than sign-off's
  ideal-supply assumption eats into them.
