Kaolinite-CPMSYNC integration notes
===================================

``cpm_sync`` is one flat IHP SG13G2 macro with a single clock, ``clk``, at
140 MHz. The receiver carries two copies, one per diversity channel, each
between the down-converter (west edge) and the trellis detector (east edge).
Both copies are the same macro with the same views, and it must drop into
either channel slot unchanged. These notes give what the chip needs for that. The
behaviour at the ports is specified in the Kaolinite-CPMSYNC interface
specification, and the sections named below are from that document unless the
specification is named.

Outline, pin and supply figures in these notes come from the final database
of the first full pass (flow of commit 3fc70b0, RTL of 6984bc8); the outline
and pins are frozen and the same in the second pass. The timing model figures
further down are those of the second full pass's final database (RTL
fa783d6, flow d09cb1d), whose setup still misses at the slow corner
(README, "Status").

Hand-off views
--------------

``make handoff`` writes every view under ``build/flow/handoff/`` from
``6_final.odb``. Setting ``HANDOFF_ODB`` to another database (for example
``3_place.odb``) builds the views that do not need routing from it.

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
     - netlist without physical-only cells, and with every cell and its supply pins
     - ``handoff-netlist``
   * - ``cpm_sync_slow.spef``, ``cpm_sync_fast.spef``
     - extracted parasitics of the routed design
     - ``handoff-spef``
   * - ``cpm_sync_func.sdc``, ``cpm_sync_shift.sdc``
     - the block's constraints in each mode
     - ``handoff-sdc``
   * - ``cpm_sync_pins.txt``
     - every port with its edge, order, layer and position, and the supply straps
     - ``handoff-pins``

The kit's OpenRCX rules hold a single RC model, so the two SPEF files come from
the same extraction and are equal. They are named by corner so that a chip
flow can read one per corner now and get distinct files later without a
change.

Outline
-------

The die is 2,288.64 x 1,538.46 um, long side east-west, and the core runs
from (10.08, 11.34) to (2,278.56, 1,527.12) um, which is 2,268.48 x
1,515.78 um. The LEF's size is the die. The outline was frozen at RTL freeze
(``flow/floorplan.mk``).

Pins
----

Signal pins are placed on three edges. The pin-order file lists them edge by
edge, in order along the edge, with the position of each pin center measured
from the lower left corner of the die. West and east edges are listed north to
south, the south edge west to east. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - pitch
     - span along the edge (placed)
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
channel between the south SRAMs leads the clock to the center.

Both copies are meant to be placed in the same orientation (R0), with the
down-converter to the west. If a slot has them the other way round, the macro
can be placed MY. That swaps the west and east edges, and a pin at x moves to
2,288.64 - x, so the south group stays near the middle of its edge.

The LEF carries no antenna figures for its pins. The chip's router and
antenna check must therefore treat each input of the macro as a gate of
unknown area and add a diode on the chip side where a long wire enters it.

Supply
------

The block's supply pins are its vertical TopMetal1 straps: 60 for ``VDD`` and
60 for ``VSS``, each 4.0 um wide and running the core's height (y = 10.71 to
1,527.75 um). The pairs repeat every 37.62 um. The first ``VSS`` strap is
centered at x = 30.08 um and each ``VDD`` strap lies 8.0 um east of its ``VSS``
strap. (These figures are from the flow trial's final database, flow 68b3182;
the first and second passes had half as many straps, every 75.24 um.)
The pin-order file lists every strap.

TopMetal2 is the chip's. The macro is fed where the chip's TopMetal2 straps
cross the TopMetal1 pins of the same net, so every TopMetal1 strap must be
crossed by at least one TopMetal2 strap of its net. The limit for static drop
inside the block is 36 mV (3%) per rail. Sign-off's static analysis of the third
pass, with every TopMetal1 strap as a source and the workload's activity
(106.4 mW), read 1.78 mV (0.148%) on ``VDD`` and 1.73 mV on ``VSS``.
The flow's estimate (``make place-ir``) takes the supply from every TopMetal1
strap, so it will read lower than the chip's crossings give, and the drop with
those crossings can only be computed once the chip's TopMetal2 pitch is fixed.

Metal fill and density
----------------------

The macro carries no metal fill on any layer. Density is judged on the chip,
and the chip's own fill pass has to run over the macro's area anyway, because
TopMetal2 above it is the chip's and the global figures count the whole die.
Fill drawn inside the macro would be fixed shapes that the chip's fill can't
balance against its neighbours. It also made the GDS several times larger: with
fill on Metal1 to TopMetal1, the design rule decks ran for 2 h 27 min on this
block, most of a sign-off run. The chip's fill must therefore treat the macro
like any other area, keep the fill rules' spacing to the macro's wires and
leave TopMetal1 over the supply straps to the chip's own grid.

Constraints and timing models
-----------------------------

The functional mode (``func``) runs ``clk`` at 140 MHz (7.142 ns) with
``scan_en`` held at 0. The scan shift mode (``shift``) runs it at 25 MHz
(40 ns) with ``scan_en`` held at 1. Both SDCs assume the following at the
macro's ports, and the chip must provide no worse.

.. list-table::
   :header-rows: 1

   * - ports
     - driven by
     - load
     - budget outside the macro (func), max / min
   * - ``rx_*`` inputs, ``nco_*`` and ``rx_tready`` outputs
     - ``sg13g2_buf_4``
     - 20 fF
     - 4.64 ns / 0 ns
   * - ``det_tready`` input, ``det_*`` outputs
     - ``sg13g2_buf_4``
     - 20 fF
     - 3.2 ns / 0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``sg13g2_buf_4``
     - 20 fF
     - 3.6 ns / 0 ns
   * - ``clk``
     - ``sg13g2_buf_8``
     -
     -

In ``shift`` every port gets half the period on each side (20 ns). The
budgets count from the mean clock arrival at the macro's registers, not from
the ``clk`` pin. For this the SDCs source ``/opt/signoff/sdc.tcl`` from the
sign-off installation and call ``at_mean_arrival``, so a chip flow that reads
them needs that file too, or must replace the reference with its own latency
figure.

The timing models carry setup and hold checks for every input against the
rising edge of ``clk`` and clock-to-output arcs for every output. There are no
combinational arcs. Each corner was written in an OpenROAD session with only
that corner's Liberty loaded, because with both loaded the fast model takes
the slow clock-to-output and hides hold misses at the chip level. The clock
port's driving cell is left out of the models, so the chip's own clock buffer
is counted only once. Derates are left out as usual, and ``scan_en`` is not
held, so one model per corner serves both modes. The chip sets ``scan_en`` by
its own case analysis. The models' area is the sum of the cell areas, not the
die area of the LEF.

The final models read as follows (``scripts/lib_table.py`` on
``cpm_sync_slow.lib`` and ``cpm_sync_fast.lib``; clock-to-output at 20 fF).
They are timed from the ``clk`` port, so they carry the tree's insertion delay
(about 2.05 ns at the slow corner and 0.99 ns at the fast one, to the
registers' mean): clock-to-output grows by it, input setup shrinks by it and
can be negative, and input hold grows by it. The chip's tree must therefore
deliver its own registers' clock about as late as the macro's, as the
budgets in the table above assume, or balance the difference.

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - fast
   * - ``rx_*`` setup, worst bit
     - -0.56 ns
     - -0.40 ns
   * - ``rx_*`` hold, worst bit
     - 1.43 ns
     - 0.76 ns
   * - ``det_tready`` setup
     - 1.11 ns
     - 0.30 ns
   * - ``det_tready`` hold
     - 0.94 ns
     - 0.53 ns
   * - ``rst_n`` setup
     - -0.69 ns
     - -0.45 ns
   * - ``clk`` to ``det_*``
     - 2.49 to 3.10 ns
     - 1.19 to 1.44 ns
   * - ``clk`` to ``nco_*`` and ``rx_tready``
     - 2.45 to 3.32 ns
     - 1.18 to 1.50 ns
   * - ``clk`` to ``scan_out``
     - 2.74 to 3.18 ns
     - 1.29 to 1.47 ns

The ``scan_en`` setup of the placed model of commit 3ba95b8 (8.9 ns at the
slow corner) was above the functional period. That is expected, because ``scan_en`` changes
only between capture and shift and is timed against the 40 ns shift clock.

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
(1.11 ns at the slow corner in the final model, which counts from the
``clk`` port). The path ends at registers,
so it forms no combinational loop with the detector, whatever the detector
does with ``det_tvalid``. The macro's ``det_tvalid`` never depends on
``det_tready`` in the same cycle.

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

Reset
-----

``rst_n`` is synchronous and active low, and one cycle low is enough. A low
level sampled at edge r resets the block at edge r+2, and ``rx_tready``,
``nco_tvalid`` and ``det_tvalid`` are low from then on. After ``rst_n`` is
sampled high at edge q, ``rx_tready`` rises after edge q+2, so the first beat
can be accepted at edge q+3. A status packet cut by reset ends without
``det_tlast``, so the detector must drop a packet whose ``det_tvalid`` falls
before its last beat. The full rules are in section "Reset" and in the table
of section "Where requests meet".

Scan
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, of 790 or
791 flip-flops each in the placed database. The chip shifts them at up to
25 MHz with ``scan_en`` at 1, and holds ``scan_en`` at 0 in functional
operation.
