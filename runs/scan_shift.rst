Scan shift simulation
=====================

``scripts/scan_shift.sh`` takes a gate-level netlist of ``cpm_sync``, or a
database from which ``scripts/scan_netlist.tcl`` writes one without the
physical-only cells, and the flow's chain list. It checks that the netlist
holds exactly the scan flops the list names and no other flip-flop or latch,
then simulates shift mode in Icarus 13 with the kit's standard-cell and SRAM
models. ``scan_en`` is held at 1, ``rst_n`` at 1 and the clock runs at 40 ns.

Each ``scan_in[k]`` gets zeros, then ones, then a 16-bit LFSR marker with a
seed of its own, then zeros again. Every phase lasts the longest chain plus 16
cycles, which gives 3,228 shift cycles for chains of 790 and 791 flops. Every
bit that comes out of ``scan_out[k]`` must equal the bit fed to ``scan_in[k]``
exactly L cycles earlier, where L is that chain's length in the list. The
first rising edge of the ones flush at ``scan_out[k]`` gives the length the
chain actually has, and these measured lengths must lie within one flop of
each other. The marker differs between chains, so two crossed chains fail
even when their lengths agree.

Placed netlists
---------------

Two databases of the flow build folder (LANES = 3, 6,324 scan flops) were
run, each with the chain list written with it. The first was the placed
database. The flow was then rerun, and its placed database did not exist yet
when the final version of the script was ready, so that version ran on the
rerun's global-placement database, which already holds the stitched chains.
In between, the script changed only in the names of its output folders and in
comments.
The rerun's database and list were copied to the build folder first, because
the flow overwrites them while it runs::

   scripts/scan_shift.sh build/flow/results/ihp-sg13g2/cpm_sync/base/3_place.odb \
       build/flow/results/ihp-sg13g2/cpm_sync/base/scan_chains.txt
   scripts/scan_shift.sh build/scan-sim/input/3_3_place_gp.odb build/scan-sim/input/scan_chains.txt

.. list-table::
   :header-rows: 1

   * - database
     - result
     - wall time
     - peak memory
   * - ``3_place.odb``, first flow run
     - PASS
     - 244 s
     - 1.06 GB
   * - ``3_3_place_gp.odb``, rerun
     - PASS
     - 232 s
     - 1.06 GB

Writing the netlist takes about 3 s and compiling about 11 s. The rest is
simulation, which runs on one thread. Both runs printed the same lines for
every chain.

.. list-table::
   :header-rows: 1

   * - chain
     - length in list
     - measured
     - bits compared
     - mismatches
     - result
   * - 0
     - 790
     - 790
     - 2,439
     - 0
     - PASS
   * - 1
     - 791
     - 791
     - 2,438
     - 0
     - PASS
   * - 2
     - 790
     - 790
     - 2,439
     - 0
     - PASS
   * - 3
     - 791
     - 791
     - 2,438
     - 0
     - PASS
   * - 4
     - 790
     - 790
     - 2,439
     - 0
     - PASS
   * - 5
     - 791
     - 791
     - 2,438
     - 0
     - PASS
   * - 6
     - 790
     - 790
     - 2,439
     - 0
     - PASS
   * - 7
     - 791
     - 791
     - 2,438
     - 0
     - PASS

The last lines printed were::

   balance 790 to 791 flops PASS
   SCAN SHIFT PASS 8 chains, 3228 shift cycles

Zero-delay race behind a clock tree
-----------------------------------

The kit's cell models have no delays. On the placed netlist every flop's clock
comes straight from ``clk`` or through one clock gate, and the bench passed
with plain kit flops as well. To see the hazard we made a copy of the placed
netlist in which every second ``.CLK(clk)`` pin is fed through three
``sg13g2_buf_1`` in series, as a crude stand-in for a clock tree. With plain
kit flops all eight chains then failed, because a flop with a late clock
already saw its neighbour's new value::

   chain 0 length 790 measured 759 bits 2439 mismatches 402 first at cycle 1566 FAIL
   chain 4 length 790 measured 632 bits 2439 mismatches 632 first at cycle 1439 FAIL
   balance 619 to 759 flops FAIL

The script therefore renames every ``sg13g2_sdfrbpq_1`` (and ``_2``) in its
own copy of the netlist to a wrapper in ``tb/scan_shift_tb.sv``, which keeps
the kit cell and delays Q by 100 ps. With the wrapper the same skewed copy
passed on all eight chains.

Damaged netlists
----------------

With ``SCAN_DAMAGE`` set the script damages its copy of the netlist first and
prints the changed lines. Both faults were run on both databases and printed
the same lines on each.

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - lines printed
     - exit
   * - ``tests/faults/scan_swap_inputs.sed``
     - ``scan_in[2]`` and ``scan_in[3]`` swapped at their port buffers
     - chains 2 and 3 measured 790 and 791 with 411 mismatches each, ``SCAN SHIFT FAIL 2 of 9 checks``
     - 1
   * - ``tests/faults/scan_skip_flop.sh``
     - in chain 4 the 401st flop takes SCD from the net that feeds the 400th
     - chain 4 measured 789 with 398 mismatches, ``balance 789 to 791 flops FAIL``
     - 1

Bad inputs of other kinds were also run, and each printed a ``SCAN SHIFT
FAIL`` line and exited with 1: a missing netlist, a missing chain list, a
chain list with an unparsed line, one whose header count disagrees with its
flops, one with seven chains, a netlist with an unknown cell (compile error),
and a time-out with ``SCAN_TIME_LIMIT=5``. Any compiler message other than
Icarus's notice that it ignores the kit's ``ifnone`` edge paths fails the run,
as does any unexpected line from the simulator.

Not covered
-----------

The final database does not exist yet, so nothing has run on 6_final.odb or
on a netlist with the real clock tree, hold buffers or fill. The simulation is
zero-delay apart from the 100 ps on Q, so it shows the chain connections and
their order, not shift timing, which the ``shift`` mode constraints cover.
Only shift is simulated. Capture with ``scan_en`` at 0, the SRAMs and the
functional outputs are not looked at, and ``rst_n`` stays high throughout.
Verilator was not tried.
