Kaolinite-CPMSYNC interface
===========================

The block has three AXI4-Stream interfaces and one clock. Samples and
configuration packets enter on the west port, carrier corrections leave on the
west side to the down-converter's NCO, and tagged samples and status packets
leave on the east port to the trellis detector. Every rule here is exact to
the clock edge, and the reference model follows it, so the testbench compares
every beat, its value and its edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget (func)
     - use
   * - ``rx_tdata``
     - in
     - 24
     - west
     - 4.64 ns
     - sample: I in [23:12], Q in [11:0]; configuration: address in [23:16], data in [15:0]
   * - ``rx_tuser``
     - in
     - 1
     - west
     - 4.64 ns
     - 1 marks a configuration beat
   * - ``rx_tlast``
     - in
     - 1
     - west
     - 4.64 ns
     - last beat of a configuration packet, ignored on samples
   * - ``rx_tvalid``
     - in
     - 1
     - west
     - 4.64 ns
     -
   * - ``rx_tready``
     - out
     - 1
     - west
     - 4.64 ns
     - registered, see below
   * - ``nco_tdata``
     - out
     - 32
     - west
     - 4.64 ns
     - carrier correction, one beat per index cycle
   * - ``nco_tvalid``
     - out
     - 1
     - west
     - 4.64 ns
     - high for one cycle per beat, no TREADY
   * - ``det_tdata``
     - out
     - 32
     - east
     - 3.2 ns
     - tagged sample or status word
   * - ``det_tuser``
     - out
     - 1
     - east
     - 3.2 ns
     - 1 marks a status beat
   * - ``det_tlast``
     - out
     - 1
     - east
     - 3.2 ns
     - last beat of a status packet
   * - ``det_tvalid``
     - out
     - 1
     - east
     - 3.2 ns
     -
   * - ``det_tready``
     - in
     - 1
     - east
     - 3.2 ns
     - combinational into the ``det_`` register load
   * - ``clk``
     - in
     - 1
     - south
     -
     - 140 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - 3.6 ns
     - synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - 3.6 ns
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - south
     - 3.6 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 3.6 ns
     - chain outputs

Every input but ``det_tready`` is captured by a register at the pin, and every
output but ``scan_out`` comes from a register at the pin. For integration we
assume that inputs are driven by an ``sg13g2_buf_4`` and outputs see 20 fF.

West port
---------

A beat is accepted at edge e when ``rx_tvalid`` is high and the block drove
``rx_tready`` high in the cycle before e. The block judges this from its pin
registers one cycle later, so no input fans out before its register.

A beat with ``rx_tuser`` low is a sample. A beat with ``rx_tuser`` high belongs
to a configuration packet, which ends with a beat that has ``rx_tlast`` high.
Samples may come between the beats of a packet. Every configuration beat
leaves a gap in the sample stream, and the gap travels through the block with
the samples.

``rx_tready`` for the cycle after edge e+1 is high when ``rst_n`` was sampled
high at edge e, the block is out of reset at edge e+1 and the east skid FIFO
held fewer than 20 entries after edge e. Under
sustained traffic with ``det_tready`` high it never falls, status replies
included.

Configuration registers
-----------------------

A configuration beat at edge w writes the register at its address at edge
w+1, and each field takes effect at the stage given in the specification
(Kaolinite-CPMSYNC specification, section "The sample stream and its edges").
Writes to addresses not in the table are ignored. There are no reads. A
register narrower than 16 bits takes the low bits of the data (``LOCK_COUNT``
keeps data[3:0]). The defaults serve a constant-envelope input at the nominal
level whose timing lies near the true alignment and whose carrier lies near a
lane's center. The carrier gains must be set for the down-converter's NCO.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - default
     - use
   * - 0x01
     - ``SHIFT``
     - 16
     - 0xBABB
     - squaring shifts: first in [3:0], second [7:4], third [11:8], fourth [15:12]
   * - 0x02
     - ``KP_TIMING``
     - 16 signed
     - see below
     - timing proportional gain
   * - 0x03
     - ``KI_TIMING``
     - 16 signed
     - see below
     - timing integral gain, used while lock is held
   * - 0x04
     - ``KP_CARRIER``
     - 16 signed
     - see below
     - carrier proportional gain
   * - 0x05
     - ``KI_CARRIER``
     - 16 signed
     - see below
     - carrier integral gain
   * - 0x06
     - ``REF_TIMING``
     - 16
     - see below
     - line phase difference at zero timing error
   * - 0x07
     - ``REF_CARRIER``
     - 16
     - see below
     - line phase sum at zero carrier error
   * - 0x08
     - ``LOCK_THRESHOLD``
     - 16
     - 0x0080
     - floor for the winner's score bits [25:10] at a good cycle end
   * - 0x09
     - ``LOCK_COUNT``
     - 4
     - 8
     - lock after 16 ``LOCK_COUNT`` good index cycles in a row with the same winner and decision, then held while the winner and decision agree
   * - 0x10 + k
     - ``LANE_OFFSET[k]``
     - 16 signed
     - 32 k - 16 (LANES - 1)
     - lane k's 16th-power carrier offset, 2^-16 cycle per sample
   * - 0x80
     - ``STATUS_REQUEST``
     -
     -
     - first beat of a status request, writes nothing

The default lane offsets are -32, 0 and 32 for three lanes. The defaults
of the gains and references are those of the reference model's package
(``rtl/cpm_pkg.sv`` and ``model/cpm_model.py`` carry the same values):

.. list-table::
   :header-rows: 1

   * - name
     - default
   * - ``KP_TIMING``
     - -256
   * - ``KI_TIMING``
     - -1
   * - ``KP_CARRIER``
     - 4096
   * - ``KI_CARRIER``
     - 64
   * - ``REF_TIMING``
     - 16000
   * - ``REF_CARRIER``
     - 0

The timing gain is negative because ``phiA - phiB`` falls as the strobe moves
late. The timing and reference defaults come from the reference model on a
clean signal at the nominal level. With the default ``REF_TIMING`` the timing
loop settles with the outputs g = 0 and g = 4 at the start of a symbol's
frequency pulse, which is the true alignment. The carrier gains are not tuned, because
the carrier loop closes through the down-converter, which the model does not
contain.

Status requests and replies
---------------------------

A configuration packet whose first beat has address 0x80 is a status request.
It writes nothing. It is honoured when it has exactly S = ``LANES`` + 4 beats
and no reply is pending, and ignored otherwise. A packet's first beat is the
first configuration beat after reset or after a configuration beat with
``rx_tlast`` high. A beat with address 0x80 inside
an ordinary packet is ignored, and every beat of a status request writes
nothing, whatever its address. A request is judged against the pending flag
after edge w, so a reply whose last beat is transferred at edge w frees a
request whose last beat is accepted at that edge.

A request whose last beat is accepted at edge w makes a reply pending from
edge w+1 until its last beat is transferred on the east port. The reply is a
snapshot of the first index-cycle end whose E19 edge is at or after w+2. The
reply is ready at edge E30+2 of that cycle end, and its first beat loads at
the first edge from then on at which the ``det_`` registers load. Because its request left S gaps in the
sample stream, a reply under sustained traffic costs no west throughput.

.. list-table:: Status packet (``det_tuser`` high, ``det_tlast`` on beat S-1)
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [31:28]
     - ``LANES``
   * - 0
     - [27:24]
     - winner lane
   * - 0
     - [23]
     - lock
   * - 0
     - [22]
     - index decision d
   * - 0
     - [21:18]
     - lock counter over 16
   * - 0
     - [17:16]
     - 0
   * - 0
     - [15:0]
     - index cycles ended since reset, this one included, modulo 2^16
   * - 1 + k
     - [31:16], [15:0]
     - lane k: ``sat16(rhu(magA, 9))`` and ``sat16(rhu(magB, 9))``, from E20 of that cycle end
   * - LANES + 1
     - [31:0]
     - ``nco_tdata`` of that cycle end
   * - LANES + 2
     - [31:0]
     - pending interval mu loaded at E30 of that cycle end, sign-extended
   * - LANES + 3
     - [31:16], [15:0]
     - phiA and phiB of the winner

East port
---------

A tagged sample has ``det_tuser`` and ``det_tlast`` low and:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [23:12]
     - interpolated I
   * - [11:0]
     - interpolated Q
   * - [24]
     - index position, 0 for the h = 4/16 symbol
   * - [25]
     - symbol strobe
   * - [26]
     - lock
   * - [31:27]
     - 0

The index position and lock come from the decision of the index cycle that
the sample belongs to (Kaolinite-CPMSYNC specification, section "Errors,
index decision and lock"). Lock is acquired after 16 ``LOCK_COUNT`` good
index cycles in a row with the same winner and decision. From then on the
block holds that winner and decision and sets lock on every index cycle that
agrees with them, through fades of the signal in which the score drops. An
index cycle that disagrees is sent without lock and counts the held state
down, and once the count runs out lock must be acquired again. The hold has no
time limit, so after the signal ends samples and status replies whose window
holds noise alone can still carry lock (integration notes, "Open misses"). The
lock counter in status beat 0 is that count over 16.

The timing loop is of first order until lock is held. While lock is held its
integrator runs with ``KI_TIMING`` and enters each step shifted down by 4, so
the loop follows a drift of the symbol clock, and it is cleared when the held
state ends. The timing loop takes no error from an index cycle in which one
of the winner's two lines is under half the other, nor, once lock has been
held since reset, from one whose index position differs from the last held
one, also after the hold ends. The
last winner keeps the win unless a lane beats it by half its score up to the
first full window (256 index cycles after reset), and after it by twice its
score while its average coherence is above noise and lock is not held, by its
whole score while its average coherence is above noise and lock is held, or
else by its line that was the stronger at the previous index cycle and half
the other. While lock
is held and the average coherence is well above the lock threshold, the held
winner keeps the win whatever the scores, so the lane term of ``nco_tdata``
stays on the held lane. The specification, section "Reduction", gives the
exact rules.

At every rising edge e out of reset, the ``det_`` registers load when
``det_tvalid`` is low or ``det_tready`` is high. They load, in this order of
priority:

1. the next beat of a status reply already started;
2. the first beat of a ready reply;
3. the oldest sample in the skid FIFO, if it held one after edge e-1;
4. nothing, and ``det_tvalid`` falls.

A sample pushed at edge e can be loaded at edge e+1 at the earliest. The push
of output n happens at E10 of the slot of output n+1048.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lane SRAM, read of the oldest word and write of the new one at the same address
     - the read comes first in every index cycle and returns the word written 256 cycles before
   * - delay-line SRAM, read and rewrite of one word
     - the read comes first and returns the pair written 1,024 samples before
   * - configuration write while a window accumulates
     - takes effect at the stage given for the field, for every sample or cycle end that reaches that stage after the write, and the window is not cleared
   * - status request while a reply is pending
     - ignored, its gaps remain in the stream
   * - status request of another length than S
     - ignored
   * - configuration beat and sample in one cycle
     - impossible, one beat per cycle
   * - reset during a status packet on the east port
     - ``det_tvalid`` falls, the packet ends without ``det_tlast`` and the reply is dropped
   * - reset during a configuration packet on the west port
     - the packet is dropped, and the next configuration beat starts a new packet
   * - reply ready and sample waiting in the FIFO
     - the reply goes first, as one contiguous packet

Reset
-----

A low ``rst_n`` sampled at edge r resets the block at edge r+2, and the block
stays in reset while ``rst_n`` is low. The minimum reset is one cycle.
``rx_tready`` is low from edge r+1, and ``nco_tvalid`` and ``det_tvalid`` are
low from edge r+2. After ``rst_n`` is sampled high at edge q, ``rx_tready``
rises after edge q+2, so a beat offered at once is accepted at edge q+3. A beat
accepted at edge r or r+1 is dropped, no beat is accepted from edge r+2 to edge
q+2, and an east transfer at edge r+2 still takes place. Nothing accepted before the reset affects any later output.

After reset, the configuration registers hold their defaults, the loops are
cleared (both integrators 0, mu 32,768, no slip pending), the lane NCO phases,
fill counts and cycle counts are 0, the interpolator waits for three new
samples, the grid starts with c = 0 and L = 8, and the delay line sends
nothing east until 1,048 outputs have entered. The first index cycle after
reset ends at the eighth output.

Loop latency
------------

``nco_tvalid`` rises exactly 30 cycles after the edge that accepted the west
sample from which the index cycle's last output was interpolated (output j is
interpolated from the (j+3)-th sample since reset). The next fractional
interval is loaded at the same edge.
