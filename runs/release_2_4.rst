Release 2.4 layout run
======================

Release 2.4 lays out release 2.3's RTL (c5e4e5a) again with an antenna diode
beside every SRAM input pin and every gate that an SRAM output drives
(``flow/macro_diodes.tcl``; ``runs/antenna.rst``). A check of release 2.3's
GDS that counts a driver or diode only from the metal that joins it, and
reads the gates and wire inside the SRAMs from the GDS, had found an SRAM
pin's net (``u_delay_line/u_sram_even`` ``A_BIST_ADDR[0]``, a shared tie net)
at 226 against 200 on Metal4, which sign-off's antenna item and the flow's
``check_antennas`` passed. Synthesis, floorplan and placement inputs are
those of release 2.3; the clock tree stage and every ECO and fix round
changed.

How it ran
----------

``make signoff`` from a clean clone of ce12539 with an empty build folder,
started at 05:16 on 28 Dec 2026. The same stages had been run to global route
in another build of the same content (stage keys equal through global route)
to judge the diodes there before this run; nothing of that build was used.

.. list-table:: Stage times (UTC)
   :header-rows: 1

   * - stage
     - finished
   * - synthesis, floorplan
     - 05:18, 05:19
   * - placement
     - 05:30
   * - clock tree, with the SRAM diodes
     - 05:37
   * - global route
     - 05:41
   * - detailed route
     - 06:14
   * - ECO rounds 1, 2, 3
     - 06:39, 06:53, 07:07
   * - fix rounds 1, 2
     - 07:22, 07:40
   * - final
     - 07:48
   * - stricter antenna check (beside the sign-off command)
     - 08:25
   * - sign-off command
     - 08:51
   * - own scripts, hand-off check
     - 09:34

The clock tree stage placed 1,570 diodes (1,282 SRAM input pins, clock and
tied pins included, and 288 gates behind SRAM outputs); after its
legalisation two tied pins had no diode of their own within 60 um, since the
nearest diodes of their shared tie nets served other pins, and the first ECO
round added 3. From then on every round found each pin and gate with a diode
of its own, the farthest 57.7 um from its target place.

Global route had no overflow (Metal2 47.7%, Metal3 48.0%) with the clock at
-1.305 ns (``FLW-0009``; release 2.3: -1.338 ns). The rounds read, on the
extraction of the previous result before their repair and on estimates after
it::

   round  before repair (extracted)   after repair (estimates)
   eco    setup -0.371, hold -0.148   setup -0.114, hold +0.050
   eco2   setup -0.277, hold +0.044   setup -0.120, hold +0.051
   eco3   setup -0.207, hold +0.045   setup -0.207, hold +0.050   (setup repair stopped with RSZ-0074 and ran again without rebuffering)
   fix    setup -0.211, hold +0.051   setup +0.045, hold +0.051
   fix2   setup -0.049, hold +0.051   setup +0.004, hold +0.051

Release 2.3's rounds had read -0.407 / -0.140 before the first round and
-0.004 before the second fix round.

Sign-off
--------

The sign-off command in that run ended in **SIGNOFF PASS** (29 passed; not
applicable: frozen, rebuilt, levels, faults, record)::

   PASS  antenna      1 of 1 items passed, 108 s
   PASS  slack        30 of 30 items passed, 224 s
   PASS  lvs          11 of 11 items passed, 910 s
   PASS  drc          3 of 3 items passed, 3593 s
   figures: ... synth_cells=97510 ... cell_area_um2=1.4085e+06 wire_length_um=3.7856e+06 power_mw=111.83
            period_ns=7.142 setup_slack_ns=0.010806 hold_slack_ns=0.05107
   SIGNOFF PASS cpm_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.011 ns at the slow corner in the func mode, on the CORDIC step of
``u_cordic_a`` (+1.260 ns typical, +1.626 ns fast; shift +16.269 / +17.659 /
+18.420 ns), hold +0.051 ns at the fast corner (+0.136 typical, +0.259 slow).
Static IR drop is 2.29 mV (0.191%) on VDD and 2.86 mV (0.239%) on VSS, power
111.8 mW on the workload at the typical corner, the port registers' skew
0.372 ns at the slow corner (mean arrival 2.061 ns) and the worst clock slew
119.9 ps (release 2.3: 100.1 ps). DRC ran 862 rules with no marker, LVS
compared 271,056 instances and 105,732 nets with the SRAMs as black boxes, and
the final netlist is proved equal to the synthesized one (69 of 69 outputs,
6,845 registers, 1,282 of 1,282 macro inputs). Coverage 100% of lines and
99.49% of branches; mutants 29 of 30 (survivor 17, lane 1's
``u_oldest_magnitude_gate`` enable stuck at 1, as in ``runs/mutants.rst``)
and 20 of 20. The final utilization is 53.21% (release 2.3: 52.93%).

``make antenna-strict`` in the same run, on ``fix2/6_final.gds``: ``ANTENNA
PASS: 0 markers on 31 rules`` (``runs/antenna.rst``).

Own scripts and hand-off
------------------------

In the same run: scan shift PASS (8 chains of 855 or 856 flops, 3,488 shift
cycles, no mismatch), the four-state reset check PASS after 4,000 cycles, and
the clock reports complete at both corners. The hand-off check passed every
item: outline, pins, supply, cells (271,056 in the database and the physical
netlist), antenna (116 ports), Liberty at both corners (151 port arcs, worst
+0.001 ns against flat timing) and the four SDCs (280 port paths per file
within 0.0001 ns of sign-off).

The listed misses stand as on release 2.3, since the RTL and the model are
the same: the network wiring ratio, 3,611 of 21,522 nets over 1.3 against the
Steiner tree at placement (worst 252.4 on ``u_reduce/u_error_gate.enable``),
33 of the 2,251 nets of 100 um or more (worst 3.654); ``make acquisition`` 23
of 320; ``make lock-runs`` 403 of 444; ``make lock-loss`` 658 errors at three
lanes and 225 at five; ``make timing-runs`` 7,994 of 8,064 runs pass (53 of
8,000 center runs and 17 of 64 drift runs fail); ``make timing-rtl`` 49 of 76.
So the run's make exits with an error. ``make timing-runs`` and ``make
timing-rtl`` ran inside ``make signoff`` for the first time.

After ``make signoff``, on the same build: ``signoff run
signoff/cpm_sync.toml -j 8 --release`` at 2ad4c0f, with the record committed,
passed the release bars in 21 minutes (09:36 to 09:57)::

   PASS  drc          3 of 3 items passed, 1309 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpm_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.4 is tagged ``v2.4`` on the commit that records this run; between
ce12539 and the tag only ``runs/``, ``doc/``, the README and
``signoff/pending`` changed.

Checksums
---------

``make checksums`` on this build::

   synth  af6b60e7699574a2a31e8023804998e7bbb0d2c78f301f5cc7021b532096bb71  results/ihp-sg13g2/cpm_sync/base/1_synth.odb
   floorplan  9e93d7ee2dcd78e3d257d86ddf918cfcd486e4a4b3959a7217a696f2a37d45cd  results/ihp-sg13g2/cpm_sync/base/2_floorplan.odb
   place  ef37f3eaf37fa3efae4bbdc3083297469fdf5d7ce169104e268990200edab2a8  results/ihp-sg13g2/cpm_sync/base/3_place.odb
   cts  ed921efaf36a241110c99dd727c5f262021f6bc81bb4fdff6fae74a61afa59e7  results/ihp-sg13g2/cpm_sync/base/4_cts.odb
   grt  7cd83c28bca33686500516c267230bfb65501a4ac40e8d77a39693cc2b2da79d  results/ihp-sg13g2/cpm_sync/base/5_1_grt.odb
   route  ec7662753e9b215e359d707ee5e21a9cb2f49ab72befa45a83cd2de7e9fb9e7d  results/ihp-sg13g2/cpm_sync/base/5_route.odb
   eco  741ebc7d671bd98af1fcb5c57a2df439fdaac6612add27da846d65c7bb886a5e  results/ihp-sg13g2/cpm_sync/eco/5_route.odb
   eco2  568f26e2244073893c9729da6ad7235b5de0d4e0e280e56fc349f1336cd6ecf4  results/ihp-sg13g2/cpm_sync/eco2/5_route.odb
   eco3  00740325b4af0a9032a4dce8649e2434372b8eef2d754d6a7ec18537ff5bd077  results/ihp-sg13g2/cpm_sync/eco3/5_route.odb
   fix  a0aa94070b5a9924d616e358e2e22efcab5a4f8918f0fa6bd50f393a3d39d992  results/ihp-sg13g2/cpm_sync/fix/5_route.odb
   fix2  ee74e98e19e188779a3fa2214f0e69714e5330ff63cc94c058dce0e7d826512b  results/ihp-sg13g2/cpm_sync/fix2/5_route.odb
   final  ee74e98e19e188779a3fa2214f0e69714e5330ff63cc94c058dce0e7d826512b  results/ihp-sg13g2/cpm_sync/fix2/6_final.odb
   final  41e0020717a25486236551db112ca296f0ac18261033165cb9b3805487494c2a  results/ihp-sg13g2/cpm_sync/fix2/6_final.gds

The build that ran the same stage content to global route before this run
(``make grt``, in another folder) gave the same checksums for synthesis,
floorplan, placement, clock tree and global route.
