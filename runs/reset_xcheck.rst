Four-state reset simulation
===========================

``scripts/reset_xcheck.sh`` runs the RTL in Icarus with the kit's SRAM and
clock-gate models. Every register starts unknown, ``rst_n`` is low for one
cycle, and 4,000 cycles of west traffic with east backpressure follow. From
the edge at which the reset has acted, ``rx_tready``, ``nco_tvalid`` and
``det_tvalid`` must be known in every cycle, as must every ``det_`` beat and
``nco_tdata`` while their valid is high. The run must also carry east and NCO
beats, so that an idle block cannot pass.

On the RTL of this commit::

   XCHECK 2439 east beats, 435 NCO beats
   XCHECK PASS after 4000 cycles

The check was run once on a damaged copy of the RTL, made by
``tests/faults/xcheck_lost_reset.sed``, in which the east skid FIFO count
loses its reset::

   XCHECK unknown handshake at cycle 12: rx_tready x nco_tvalid 0 det_tvalid x
   XCHECK 0 east beats, 0 NCO beats
   XCHECK FAIL 3998 unknown values

``$isunknown`` in Icarus 13 returns 1 on a concatenation of known bits, so the
bench tests the reduction XOR against ``1'bx`` instead.

Not covered here: the synthesized and final netlists (signoff's gate-level
runs start from random values instead of unknowns) and scan shift.
