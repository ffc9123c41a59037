Release 2.3 layout run
======================

Release 2.3 lays out the mend of the timing walk at a lane's center
(``runs/lock_walk.rst``; RTL of afeb771) with the flow and sign-off
configuration of release 2.2. The RTL change adds the line-balance gate of the
timing error, the graded winner hold and the held timing integrator to
``cpm_reduce`` and ``cpm_loop_filter``; at the ports it changes the timing
loop, the winner hold and the ``KI_TIMING`` default, as the interface
specification states.

How it ran
----------

Four layouts were started from clean clones and stopped, each after its
placement repair, its synthesized netlist or its global route showed the next
cause: 2736773 at -0.99 ns after 60 placement repair iterations, 23b3c41 at
-1.71 ns before repair, f2aaed4 on its synthesized netlist, and afeb771 at
-0.508 ns after placement repair and -1.926 ns at global route, stopped in
detailed routing (``runs/lock_walk.rst`` gives the causes and the RTL changes
that followed). ``make signoff`` then started from a clean clone of feba0a3
with an empty build folder at 03:09:48 on 27 Dec 2026.

Placement
---------

The floorplan database of feba0a3 has a starting utilization of 47.46% (the
floorplan check's sum; synthesized cells 1,592,755 um2 with the SRAMs).
Placement repair began at -0.615 ns on the rails of ``u_cordic_a``, as on
release 2.2 (-0.820 ns there).
