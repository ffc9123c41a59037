Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below was shown with a
failing case. R15 to R17 came later, from the reference model and the first
synthesis, R18 to R21 from runs of the model and the RTL at the ports
after release 1.0, R22 from such runs after release 2.1, and R23 and R24 from
many such runs after release 2.2. All of them changed the architecture. The table keeps the case, its severity, the fix now in the
specification and the bench run or flow run that covers it. Bench runs are
named by their case (``+case=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With ``det_tready`` registered at the pin, the block learns of a
       transfer one edge late. Ready going 1, 0, 1, 1 under valid drops one
       beat and repeats the next.
     - high
     - ``det_tready`` drives the ``det_`` register load and the FIFO read
       directly. Only the FIFO count is registered.
     - ``backpressure``, and the ``det_tready`` path in the sign-off timing
       report
   * - R2
     - The running window sum keeps its power-up value for ever, the Farrow's
       first outputs use pre-reset taps, and NCO phases and counters start
       anywhere, so nothing is bit-exact after reset.
     - high
     - The first window update loads the new partial sum, the Farrow makes no
       output until three new samples are in, and NCO phases, counters and
       valid bits are reset.
     - ``reset_traffic``, gate-level runs from random starts, the four-state
       reset simulation
   * - R3
     - Clock-gated registers never see the synchronous clear, because their
       gates stay shut in reset.
     - high
     - Every gate's enable contains the local reset.
     - ``reset_idle``, the four-state reset simulation
   * - R4
     - A one-beat request makes one gap, but the reply has several beats, so
       the rest of it stalls the west port under sustained traffic.
     - high
     - A request has exactly ``LANES + 4`` beats, the reply is one snapshot,
       and wrong-length or overlapping requests are ignored.
     - ``status``, ``workload`` (``samples_per_cycle`` stays 1.0)
   * - R5
     - Samples leave the 1,024-sample delay before the decision of the window
       centered on them exists.
     - medium
     - 24 more samples of register delay, and decisions are paired with
       samples by output count.
     - every run compares every tag bit
   * - R6
     - A sample slip is lost in the delay line, so later strobes and index
       tags are one sample off.
     - high
     - A slip FIFO beside the delay line regenerates the grid on the east
       side.
     - ``slips``
   * - R7
     - With a fixed scale the power chain works over about 4 dB of input
       level, because a level error is raised to the 16th power.
     - medium
     - Each squaring's shift is a configuration field, and the accepted level
       window is stated for the default.
     - ``levels``
   * - R8
     - Three CORDIC iterations do not fit one stage at the slow corner.
     - high
     - Two iterations a stage, winner select in its own stage. The loop is
       30 cycles.
     - placed timing of the reduction, ``FIGURE loop_latency_cycles``
   * - R9
     - The floorplan held only four lanes.
     - medium
     - Three- and five-lane arrangements, SRAMs placed by query from
       ``LANES``.
     - the CI floorplan check
   * - R10
     - The outline left out the area that scan adds and assumed four lanes,
       so the start would be near 50.7%.
     - medium
     - The core is sized from the scan-ready cell area and ``LANES``.
     - the CI floorplan check of starting utilization
   * - R11
     - With the step capped alone, an interval hovering at its wrap slips in
       alternate directions every index cycle and overflows a slip FIFO sized
       from the step.
     - high
     - The interval runs from -1/8 to 9/8 of a sample, a quarter sample of
       hysteresis, so slips are at least 16 index cycles apart and 16 entries
       always suffice.
     - ``slips`` (a noisy loop at the wrap)
   * - R12
     - Valid and index-cycle-end bits were not reset, so a sample in flight
       across a short reset reached the window after it.
     - high
     - Every valid and index-cycle marker is reset at the same edge, and the
       one-cycle minimum reset covers the reset tree.
     - ``reset_traffic``
   * - R13
     - A status reply comes about 30 cycles after the gaps its request made,
       so a skid FIFO sized for samples in flight alone lowers ``rx_tready``
       under full-rate traffic.
     - high
     - ``rx_tready`` falls at 20 of 32 entries, which leaves more room than a
       reply of up to nine beats.
     - ``status``, ``workload``
   * - R14
     - Expected outputs written before simulation cannot follow pauses caused
       by the block's own backpressure, and a configuration write reaches
       samples already in the pipeline.
     - medium
     - Every effect is given to the edge (configuration read stages, interval
       at cycle starts), and the model simulates the ports cycle by cycle,
       with the same gaps and ``det_tready`` pattern that the bench drives.
     - ``gaps``, ``backpressure``, ``config``
   * - R15
     - The line phasors restart at g = 0 in every index cycle while the 16th
       power changes sign, so the partial sums of successive cycles alternate
       in sign and the 256-cycle window cancels the line. In the model the
       right lane won only 9 to 56% of cycle ends on a clean signal.
     - high
     - The window update subtracts the partial sums of odd cycles. The
       oldest word, 256 cycles old, has the same parity.
     - ``workload`` (the right lane wins and lock is 1 in the second half)
   * - R16
     - At four samples per symbol the lines at +-1/16 carry aliases of the
       16th-power harmonics at +-15/16 and +-17/16, which dominate. The line
       phase difference moves by about 765 degrees per sample of timing
       offset, so the timing detector has about two stable points per sample.
     - high
     - None within the architecture. The loop pulls in from within about 0.2
       sample, and the limit is stated in the specification and listed as
       open.
     - model experiments on a clean signal at several timing offsets
   * - R17
     - The unit estimates assumed about 300 cells for a 12 by 12 multiplier.
       The first synthesis gave 94,535 cells at three lanes and 125,652 at
       five, against 33,000 planned.
     - medium
     - Three lanes, the count nearest the plan, which keeps the design
       within the size check. The outline follows the scan-ready area.
     - the run record "First synthesis of the full RTL at three lane counts", signoff's size check
   * - R18
     - With the transmitter's symbol clock 40 ppm fast the timing loop wraps
       mu downward about every 25,000 samples. The seven-output cycle that
       follows strobes only g = 4, so the symbol at the skipped position 0
       has no strobe and a detector that counts strobes loses a symbol.
     - high
     - The first output of a seven-output cycle (g = 1) carries the strobe.
     - the bench's strobes check (gaps of 3 to 5 samples) in every case,
       ``acquisition`` (drift segments), ``make lock-runs``
   * - R19
     - With ``rx_tvalid`` high and ``rst_n`` low at edge r, ``rx_tready`` is
       still high in the cycle before r+2, so a beat is transferred at the
       edge where every unit is reset, and lost.
     - high
     - ``rx_tready`` also takes the reset pin register and is low from edge
       r+1.
     - the bench's west_reset check and its ``rx_tready`` assertion,
       ``reset_traffic``
   * - R20
     - Noise alone at the nominal level (constant envelope with random phase,
       or Gaussian) sets lock on thousands of east samples: the absolute
       score cannot separate noise from the signal at the level that the gain
       control holds, and the 256-cycle window keeps winner and decision
       stable on noise too.
     - high
     - Lock weighs the score against 19/128 of the window spread, averaged
       over about 256 cycle ends, and counts 16 ``LOCK_COUNT`` stable cycle
       ends.
     - the bench's noise check in ``acquisition``, ``make lock-runs``
   * - R21
     - At a lane's center from the true alignment a neighbor lane, whose line
       cancels over the window, outscores the center lane on self-noise in
       about one run in four; its phases then pull the timing loop to another
       stable point and lock is set with the wrong index position.
     - high
     - The last winner holds unless a lane beats it by half its score, and
       from the first full window by the line that was its stronger at the
       previous cycle end and half the other, or by its whole score while its
       coherence average is above noise.
       The timing error is zero while one of the winner's lines is under half
       the other, whose phase then carries self-noise, and the timing
       integrator runs only while lock is held. One noisy center run per lane
       count still never locks and leaves the center lane; it is listed as
       open.
     - the bench's center_lane and center_index checks in ``acquisition``
       (with three runs that walked on the earlier rule), ``make lock-runs``
   * - R22
     - At a lane's center from the true alignment, once lock is set, the lines
       fade with the data for up to several hundred cycle ends. The score and
       the coherence average then fall below their floors and d flips now and
       then, and lock restarts its count of 128 although winner, index
       position and strobes are right, so the receiver loses lock on good
       data (28 of 80 noise-free model runs and 35 of 80 at 30 LSB rms).
     - high
     - Lock, once acquired, holds its winner and decision, is shown at every
       cycle end that agrees with them, and falls when the cycle ends that
       disagree have used up its count.
     - the bench's center_hold check in ``acquisition``, ``make lock-runs``
       (center runs at 0 and 30 LSB rms, signal loss), ``make bench-hold-fails``
   * - R23
     - At a lane's center from the true alignment, in one run in a few
       hundred, lock is held and a fade of the held lane lets a neighbor or
       the mirror lane take the win on self-noise (which moves the lane term
       of ``nco_tdata``), or turns d while the timing is right, and the turned
       cycle ends' timing error walks mu to the stable point a quarter sample
       away, where lock is acquired again on the wrong index position.
     - high
     - While lock is held and the coherence average is above twice the
       spread, the held winner is pinned. Before lock, a coherent holder
       must be beaten by twice its score. Once lock has been held, a cycle
       end whose decision differs from the last held one gives no timing
       error, also after the hold ends. The lanes that still win before lock
       or in fades with the coherence average under twice the spread, and
       the runs that lock on a wrong stable point, are listed as open.
     - ``make timing-runs`` (2,000 center runs per lane count and noise),
       the center checks of ``make timing-rtl``
   * - R24
     - Under a 40 ppm drift of the symbol clock, the first-order loop lags by
       about 0.07 sample before lock, and through the fades, whose timing
       error is zero, the lag grows until the loop falls into the stable point
       a quarter or half a sample away. Lock is then held there with the
       strobes off the symbol starts.
     - high
     - The held lock lasts through fades that turn d (R23), so the timing
       integrator is not cleared and carries the drift once lock is held.
       After a hold that such a fade ran out, cycle ends whose decision
       differs from the last held one still give no timing error, so the
       loop does not slide there. The lag before lock is not mended, and the
       runs that slide before lock or lock with the lag above 1/8 sample are
       listed as open.
     - ``make timing-runs`` (16 drift runs of 90,000 samples per direction
       and lane count), the drift_timing check of ``make timing-rtl``

Checked and found sound
-----------------------

The SRAM area and pin edges, the west port budget (about 2.3 ns inside) and
the registered west handshake, the SRAM read path with ``A_DOUT`` registered
at the pin, the window-sum and partial-sum widths, the single-port SRAM access
rates, two stages for each squaring, the pin counts (61 west, 36 east, 19
south) and a static IR drop of a few millivolts at an estimated 40 to 50 mW.
