Routing
=======

The first full pass routed the clock tree stage's database of commit 3fc70b0
(RTL of 6984bc8) on Metal2 to Metal5, with the tracks of ``flow/tracks.tcl``
and the global-route adjustments of ``flow/fastroute.tcl`` (0.65 on Metal2,
0.5 on Metal3, 0.15 above). Timing repair at global route was skipped
(``SKIP_INCREMENTAL_REPAIR``), so the setup and hold figures of the clock tree
stage are the last repaired ones.

Global route
------------

Global route took 9 minutes on 8 threads and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          272234        129345           47.51%             0 /  0 /  0
   Metal3          475478        216965           45.63%             0 /  0 /  0
   Metal4          657713         64456            9.80%             0 /  0 /  0
   Metal5          750450         69886            9.31%             0 /  0 /  0
   Total          2155875        480652           22.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5081270 um

Antenna repair after global route took five rounds (76, 37, 5, 2 and 1
violations, then none).

Detailed route
--------------

Detailed routing took one hour on 8 threads, including one round of antenna
repair (7 violations) and the incremental route after it. The violation count
fell from 10,655 after the first iteration to 4,324, 3,615, 35 and 0::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3493925 um.
   Total number of vias = 677716.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Metal4 and Metal5 carry 0.45 and 0.49 m of the 3.49 m of signal wire, so the
upper layers keep most of their capacity. Timing on the routed database is
given by the sign-off run (``runs/signoff.rst``).

Global route with timing repair
-------------------------------

After the sign-off run, global route was repeated on a copy of the same clock
tree database with timing repair switched on, to see what the skipped step
would give. On global-route parasitics the design read -2.228 ns (TNS -580.5
ns, 1,242 endpoints) before repair, against -0.209 ns on placement parasitics
after the clock tree. After 1,620 repair moves in 12 minutes it stood at -0.956
ns (TNS -497.6 ns), worst in a lane's mixer, and was stopped. The placement
estimate therefore understates this design's wires by far, and the route was
not repeated.
