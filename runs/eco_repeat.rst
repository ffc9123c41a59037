Repeatability of the ECO rounds
===============================

cpm_sync's flow repeats bit for bit from synthesis through the base detailed
route, but the ECO rounds did not. The two runs of v1.0 in the Release run
record ("Clean run of the release commit") read 637 and 639 violations after
the first ECO round's first detailed-route iteration, on the same input
database. The rebuild of d8a7ce5 from an empty build folder on 24 December
(``ROUTE_THREADS`` 12, later in this record "the rebuild") read 644. We
looked for the cause in the inputs of that detailed route, the thread count,
the settings and the tool.

Cause
-----

The detailed router was not the cause. The first ECO round puts a
``sg13g2_buf_4`` at each SRAM output over its load limit, seven of them in
this round::

   ECO: 7 buffers put at macro outputs over their load limit

``macro_load_pins`` in ``flow/eco.tcl`` collected those pins as STA pin
handles and returned ``lsort -unique`` of the list. A handle is a string made
from the pin's address, lowest byte first (``_41e6683ab9550000_p_Pin`` is the
pin at 0x55b93a68e641), so the sort put the pins in the order in which they
happen to sit in memory. The buffers are named in that order
(``eco_macro_output_buffer_0`` to ``_6``) and created in that order, so the
same seven buffers and their nets carry other names and database ids from one
run to the next. The netlist, the placement and the timing of the repair were
the same in every run. Only the pairing of buffer numbers and pins changed,
and that alone was enough to change the routing. Sessions s and g below
differ in nothing else, and their first iterations read 649 and 643.

The rebuild at 12 threads and our sessions at 6 threads differ in exactly
this way. A dump of both databases (cells, placements, pin lists of every
signal net) differs only in the seven buffers' names:

.. list-table:: Pin buffered by each macro output buffer, first ECO round
   :header-rows: 1

   * - buffer
     - rebuild, 12 threads
     - sessions s1 and s2, 6 threads
     - sorted by name (g1 to g4)
   * - 0
     - odd ``A_DOUT[29]``
     - odd ``A_DOUT[27]``
     - even ``A_DOUT[35]``
   * - 1
     - odd ``A_DOUT[27]``
     - even ``A_DOUT[35]``
     - odd ``A_DOUT[26]``
   * - 2
     - even ``A_DOUT[35]``
     - odd ``A_DOUT[46]``
     - odd ``A_DOUT[27]``
   * - 3
     - odd ``A_DOUT[46]``
     - odd ``A_DOUT[28]``
     - odd ``A_DOUT[28]``
   * - 4
     - odd ``A_DOUT[28]``
     - odd ``A_DOUT[26]``
     - odd ``A_DOUT[29]``
   * - 5
     - odd ``A_DOUT[26]``
     - odd ``A_DOUT[47]``
     - odd ``A_DOUT[46]``
   * - 6
     - odd ``A_DOUT[47]``
     - odd ``A_DOUT[29]``
     - odd ``A_DOUT[47]``

"odd" and "even" are ``u_delay_line/u_sram_odd.u_macro`` and
``u_delay_line/u_sram_even.u_macro``. The orders are rotations of one
another, as a sort on the low address bytes of pins that sit at a fixed
stride gives.

The addresses move with the thread count, most likely because the thread
pool is set up before the database is read, and with address space
randomization where two pins share their lowest byte. A short probe loaded the routed database, took
the same seven pins and sorted their handles as ``macro_load_pins`` did:

.. list-table:: Order of the seven pins after ``lsort`` of their handles
   :header-rows: 1

   * - threads
     - randomization
     - runs
     - order
   * - 1
     - off (``setarch -R``)
     - 1
     - odd27 even35 odd46 odd28 odd26 odd47 odd29
   * - 2
     - on
     - 3
     - even35 odd46 odd28 odd26 odd47 odd29 odd27
   * - 2
     - off
     - 1
     - odd26 odd47 odd29 odd27 even35 odd46 odd28
   * - 3
     - on
     - 1
     - odd26 odd47 odd29 odd27 even35 odd46 odd28
   * - 4 and 5
     - on
     - 1 each
     - odd46 odd28 odd26 odd47 odd29 odd27 even35
   * - 6
     - on
     - 2
     - odd27 even35 odd46 odd28 odd26 odd47 odd29
   * - 6
     - off
     - 1
     - odd26 odd47 odd29 odd27 even35 odd46 odd28

At a fixed thread count the order held from run to run in these probes, which
is why s1 and s2 agreed. Over all 112 ``A_DOUT`` pins, two probes at 1 thread
with randomization on already gave different orders (the first pins
``g_lane[0].u_lane/u_sram.u_macro/A_DOUT[21]`` against
``u_delay_line/u_sram_odd.u_macro/A_DOUT[10]``), and two with it
off gave the same. The rebuild and the earlier runs used 12 threads, which we
did not run (see below), so the spread 637, 639, 644 at 12 threads is
explained by this mechanism but was not reproduced here.

``macro_slew_pins`` sorted its pins the same way. It put no buffer in this
round.

Trials
------

All trials used the rebuild's base routed database (``5_route.odb``, MD5
beginning ``c7b873c9``) and the SPEF of its first ECO extraction, copied into
our own build folder, and ran one after another in the background. A "session"
is ``flow/eco.tcl`` run through ORFS's ``run`` target as the Makefile runs it,
from a scratch copy that reads those inputs, names the SRAM hold cells as the
variant ``eco`` does, writes the database before and after the incremental
global route, and stops after the first detailed-route iteration. "Route
only" loads the pre-route database in a new process and runs the same
``detailed_route`` command for one iteration. Violations are the router's own
figure after the 0th iteration (``[INFO DRT-0199]   Number of violations =
649.`` in s1). Databases are given by the first eight digits of their MD5.

.. list-table:: First ECO round, first detailed-route iteration
   :header-rows: 1

   * - run
     - script
     - threads
     - how
     - violations
     - pre-route database
     - routed database
   * - rebuild
     - v1.0
     - 12
     - ``make``
     - 644
     - not written
     - not written
   * - s1
     - v1.0
     - 6
     - session
     - 649
     - ``c9cc0b13``
     - ran two iterations
   * - s2
     - v1.0
     - 6
     - session
     - 649
     - ``c9cc0b13``
     - ``d38a87ae``
   * - f1
     - v1.0
     - 6
     - route only, s2's pre-route database
     - 649
     - (input)
     - ``d38a87ae``
   * - f2
     - v1.0
     - 6 on 3 cores (``taskset``)
     - route only
     - 649
     - (input)
     - ``d38a87ae``
   * - f3
     - v1.0
     - 4
     - route only
     - 649
     - (input)
     - ``d38a87ae``
   * - g1
     - names sorted
     - 6
     - session
     - 643
     - ``18a0c83e``
     - ``0943ae0a``
   * - g2
     - names sorted
     - 4
     - session
     - 643
     - ``18a0c83e``
     - ``0943ae0a``
   * - g3
     - names sorted
     - 2
     - session
     - 643
     - ``18a0c83e``
     - ``0943ae0a``

The guides written after the incremental global route and the database before
it were the same within each group (s1 and s2, g1 to g3). The router gave the
same database on the same input in a session and in a new process, at 4 and
6 threads, and with its six threads squeezed onto three cores, so neither the
thread count, nor the scheduling, nor the state left by the repair in the
session moves it. With the names sorted, the heap layouts of 2, 4 and 6
threads, which gave three different buffer orders under v1.0, gave one
pre-route database and one routed result.

A whole first round with the names sorted (g4, 4 threads, 69 min) ran the
detailed route, the antenna round and the row fill through to
``5_route.odb`` (MD5 beginning ``85eb3263``). Its figures sit beside the
rebuild's v1.0 round:

.. list-table:: First ECO round, whole session
   :header-rows: 1

   * - figure
     - rebuild, v1.0, 12 threads
     - g4, names sorted, 4 threads
   * - violations, iterations 0 to 4
     - 644, 238, 230, 2, 0
     - 643, 235, 229, 2, 0
   * - antenna round 0
     - 2 violations, then 19, 0
     - 2 violations, then 19, 0
   * - antenna round 1
     - 0
     - 0
   * - filler cells
     - 49,809
     - 49,809
   * - wire length, vias
     - 3,499,144 um, 643,719
     - 3,499,144 um, 643,717

Change
------

None in the flow. Release 1.0's scripts stay as they are, so that ``make``
still rebuilds its database, and the release 1.1 ECO starts from whatever that
rebuild gives. The fix is to sort both pin lists by full name before the
buffers are numbered, as the copy of ``flow/eco.tcl`` used in g1 to g4 did. It
belongs in the flow's next release, together with the three rounds, the fix
stage and the final stage that it runs again.

What it moves
-------------

The names and database ids of up to seven buffers at SRAM outputs in the
first round, and through them the detailed routes of that round and of every
later step, so the final database's wires differ from run to run. Cells,
placement and connections do not move: the clean run of v1.0 and the
three-part run made the same repairs, and their sign-off figures were equal to
the digits given. The release 1.1 ECO re-stitches from the flops' placement,
which this does not move, so its plan is the same on any rebuild (the plan
from the rebuild's base route and from its final database were the same 35
reconnections). The fix stage buffered the same SRAM outputs in the rebuild as
in the release run, with odd ``A_DOUT[25]`` at 0.06489 pF against 0.06488 pF,
a load that moves with the rounds' routing.

The comment in ``flow/threads.mk`` that results repeat exactly only at the same
thread count is not borne out for the ECO's detailed route (f1, f3, g1, g2).
The file is an input of the base route and was left alone. The base route was
not tried at other thread counts.

Not run
-------

- No run at 12 threads; our trials were held to 6 threads in all while the
  rebuild ran. The 12-thread figures are the rebuild's and the release
  record's.
- The second and third ECO rounds, the fix stage and the final stage with the
  names sorted, and sign-off on their result.
- A second whole first round with the change, for a checksum of its
  ``5_route.odb`` against g4's. Its repeat rests on g1 to g3, which cover the
  session up to the first iteration.
