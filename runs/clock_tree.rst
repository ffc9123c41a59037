Clock tree
==========

The clock tree stage of commit 3fc70b0 (RTL of 6984bc8) ran on the placed
database with ``CTS_CLUSTER_SIZE`` 8 and ``CTS_BUF_DISTANCE`` 100 um, then read
the SDC again with ``::clock_tree_built`` set and repaired setup and hold
(``flow/post_cts.tcl``). The tree builder split the SRAMs and clock gates (20
sinks) from the registers and built an H-tree for each::

   [INFO CTS-0011]  Clock net "clk" for macros has 20 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4747 sinks.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:51, 3:60, 4:52, 5:68, 6:187, 7:100, 8:355..

No clock net drives more than eight pins. The tree has 2,166 buffers and
inverters.

Repair
------

Before its repair the stage removed 541 repair buffers that placement had
strung into chains, and read -0.453 ns. The repair took 23 minutes and left::

   final | ... |   -0.209 |       -4.9 |       -3.6 |     50 | g_lane\[1\].u_lane/window_b_i\[4\]...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 744 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 873 hold buffers.
   final |       0 |     873 |            0 |    +0.8% |   0.080 |   0.000 | u_reduce/transport_b_q[64]$_DFF_P_/D

All 50 remaining setup misses are in the lanes' window adders, fed from the
lane's cycle address through the window select. The repair strung 1,181
buffers into chains again, which the stage counts but does not remove a second
time.

Insertion delay and skew
------------------------

From ``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics,
one corner per session:

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - insertion min / mean / max (ns)
     - skew (ns)
     - port registers, skew (ns)
     - largest distance from the mean at port registers (ns)
   * - slow
     - 6,329
     - 2.161 / 2.328 / 2.527
     - 0.366
     - 0.154
     - 0.101
   * - fast
     - 6,329
     - 1.122 / 1.202 / 1.376
     - 0.254
     - 0.111
     - 0.071

The script counts as port registers the 115 flops that it finds within a few
gates of a port. The list was counted, not checked flop by flop.

SRAM clock pins
---------------

A scratch timing session on the same database read the SRAM clock pins at the
slow corner:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock latency (ns)
     - worst read path slack (ns)
   * - lane 0
     - 2.517
     - 0.960
   * - lane 1
     - 2.409
     - 0.952
   * - lane 2
     - 2.562
     - 0.809
   * - delay line, even
     - 2.472
     - 0.678
   * - delay line, odd
     - 2.472
     - 0.731

The SRAMs are clocked 0.08 to 0.23 ns after the registers' mean, which costs the
read path that much, and every read path keeps more than 0.67 ns. Input hold at
the SRAM pins is at least 0.079 ns at the fast corner after hold repair.
Starting utilization reads 48.42% in this report because it counts the 52,893
um2 of tie cells that the floorplan adds after the outline is sized. Without
them it is the outline's 46.89%. The final utilization after the tree and
repair is 55.46%.
