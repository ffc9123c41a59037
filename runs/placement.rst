First placement of the full design
==================================

Both lane counts of the first synthesis ("First synthesis of the full RTL at three lane counts") were taken
through floorplan, power grid, scan replacement, global placement, scan
stitching, placement repair and detailed placement with ``make place``, then
timed with ``make place-timing`` and held to the floorplan with
``make check-floorplan``. Each run used 4 threads. Both ran before the lane count was set to three and
before timing-driven placement ("Placed timing at the slow corner").

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 3
     - LANES = 4
   * - Core (um)
     - 2,251.68 x 1,504.44
     - 2,418.24 x 1,614.06
   * - Starting utilization
     - 46.90%
     - 46.93%
   * - Scan flops, chain lengths
     - 6,324, 790 to 791
     - 7,039, 879 to 880
   * - Buffers added by placement repair
     - 6,459
     - 7,381
   * - Utilization after placement
     - 48%
     - 48%
   * - Placement overflow at the end of global placement
     - 0.099
     - 0.099
   * - Estimated routing congestion, overflowed tiles
     - 1.038, 6.8%
     - 1.078, 8.1%
   * - Setup WNS, slow corner (ns)
     - -5.718
     - -5.267
   * - Setup TNS (ns)
     - -2,906
     - -3,817
   * - Hold WNS, fast corner (ns)
     - -0.466
     - -0.468
   * - Slew violations
     - 3
     - 4
   * - ``check_floorplan``
     - pass
     - pass

Timing is taken with ideal clocks and placement parasitics, against the flow
SDC (``flow/cpm_sync.sdc``). Sign-off's early check on the four-lane database
gave ``SIGNOFF PARTIAL`` with lock, sdc, constrained and exceptions passing on
29,180 timed endpoints.

Setup
-----

The worst setup paths run inside each lane, from the index-cycle address
counter to the window sums::

    Startpoint: g_lane[0].u_lane/cycle_address[0]$_SDFF_PN0_
    Endpoint: g_lane[0].u_lane/window_a_i[23]$_SDFF_PN0_
                                        -6.007   slack (VIOLATED)

About 4.8 ns of the 12.5 ns arrival is a chain of seven ``sg13g2_buf_1`` that
placement repair built for the fanout limit of 8 on ``cycle_address``. The
other 7 ns is the window update, a 24-bit add and subtract that ABC's area
script maps as a ripple carry. The buffer chain is for timing repair after the
clock tree to size up. The adder is too long for one stage at any buffering and
goes back to the lane's RTL.

Failing endpoints by unit, on the placement before the grid change below (worst
slack in ns):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS
   * - lanes (all four)
     - 853
     - -6.007
   * - ``cpm_reduce``
     - 851
     - -4.791
   * - ``cpm_power_chain``
     - 108
     - -4.433
   * - ``cpm_tx_port``
     - 36
     - -3.794
   * - ``cpm_farrow``
     - 47
     - -2.869
   * - ``cpm_loop_filter`` (carrier, timing)
     - 89, 87
     - -2.424, -2.422
   * - ``cpm_config``
     - 84
     - -1.249

Scan enable
-----------

The first timing of the placed design gave a TNS of -14,063 ns (four lanes).
Of 9,199 failing endpoints, 7,044 were ``SCE`` pins::

    u_reduce/u_cordic_a.y_stage[3][16]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    6.497    9.978   -3.482 (VIOLATED)

The flow SDC releases ``scan_en`` so that the shift paths get hold repair, and
so it also timed the enable at 140 MHz behind its 3.6 ns input budget, through a
fanout tree of 7,000 pins. That path never switches in the functional mode. The
flow SDC now gives it a setup multicycle of 5 (hold 4), which is still inside
the 40 ns shift period. The placement was unchanged by this.

.. list-table::
   :header-rows: 1

   * - Four lanes, same placement
     - Before
     - After
   * - Setup TNS (ns)
     - -14,063
     - -3,903
   * - Failing setup endpoints
     - 9,199
     - 2,155

Power grid and IR drop
----------------------

The first grid tied the Metal1 rails straight to TopMetal1 straps every
75.24 um. ``make place-ir`` (``analyze_power_grid`` with every TopMetal1 strap as
a source and the flow's default activity) then read 8.39% on VDD and 5.98% on
VSS. Most of that drop lies along the rails, so the grid got upright Metal4
straps every 37.62 um and Metal5 straps across the core, and the design was
placed again.

.. list-table::
   :header-rows: 1

   * - Four lanes
     - Rails to TopMetal1 only
     - Metal4 every 75.24 um
     - Metal4 every 37.62 um (committed)
   * - Total power (W)
     - 0.680
     - 0.680
     - 0.725
   * - VDD drop
     - 8.39%
     - 7.85%
     - 4.98%
   * - VSS drop
     - 5.98%
     - 6.09%
     - 2.95%

The first two columns are on the earlier placement, with the grid rebuilt in
memory. With the committed grid only 21 VDD nodes, all in one ``cpm_farrow``
cluster near (1548, 1202) um, lie beyond 3%. These figures are estimates. The
default activity gives about 0.7 W, much more than the 40 to 50 mW planned for
a design a third this size, and sign-off will judge the drop with the
workload's activity and the chip's feed points.

Hold and slew
-------------

The hold misses are SRAM inputs at the fast corner (``u_delay_line`` sample
registers into ``u_sram_odd``), which is expected before the tree is built and
hold repair runs. The slew misses are ``A_ADDR[0]`` of the lane SRAMs, whose pin
limit is 0.6 ns, by up to 0.14 ns.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - ``PDN-0179 Unable to repair all channels`` with every cell row listed as
       a channel
     - Metal5 core straps parallel to the Metal1 rails, with nothing upright
       between them
     - upright Metal4 straps between Metal1 and Metal5
   * - ``RSZ-0169 Max cap for driver ... A_DOUT[9] ... is unreasonably small
       0.000pF``
     - the kit's SRAM Liberty gives ``max_capacitance : "6.4e-14"`` in pF units
     - run-time copies with 0.064 pF under the build folder
   * - ``IFP-0028 Core area lower left (10.080, 10.080) snapped to
       (10.080, 11.340)``
     - the core origin snaps to whole rows from the die origin
     - the outline step starts the core on a row boundary (11.34 um)
   * - 14,880 supply pins open in the placed database
     - port and repair buffers get no supply connection until the final report
     - ``global_connect`` after detailed placement
   * - ``MPL-0034 Cannot place g_lane[4]...`` at five lanes
     - ``place_macro`` checks the unrotated outline against the core
     - the upright SRAM is placed in odb

Not done
--------

Neither run went past placement, and the Metal4 straps have not yet been seen
through global routing. Sign-off reads the kit's own SRAM Liberty, whose
``A_DOUT`` limit no net can meet. The five-lane floorplan was built and checked
for the upright arrangement but was not placed.
