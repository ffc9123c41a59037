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

Three layouts were started from clean clones and stopped in placement, each
after its placement repair showed the winner compare far short (2736773 at
-0.99 ns after 60 repair iterations, 23b3c41 at -1.71 ns before repair) or
after its synthesized netlist showed the next cause (f2aaed4);
``runs/lock_walk.rst`` gives the causes and the RTL changes that followed.
``make signoff`` then started from a clean clone of afeb771 with an empty
build folder at 02:03:49 on 27 Dec 2026.

Placement
---------

The floorplan database of afeb771 has a starting utilization of 47.46%
(the floorplan check's sum). Placement repair began at -0.903 ns and ended at
-0.508 ns (-0.618 ns after the chained buffers were removed), against -0.155
and -0.310 ns on release 2.2, with ``u_reduce/whole_a[2]`` the worst endpoint
throughout: each lane's whole-line flags load at E20 from its new magnitudes
through a 25-bit compare, after the magnitudes' own adders (6.0 ns of arrival
on the synthesized netlist without wires, against 4.8 ns for the magnitudes
alone). Those flags feed only the E21 compare, which has about 2 ns to spare,
so the fix stage's later clocks can reach them.
