Repeatability of the routing stage
==================================

A clean run of c34f953 (flow inputs identical to release 1.0) gave the same
figures as release 1.0 up to global route, and different figures from the
routed database on: setup -0.236 ns against -0.202 ns, one slew net against
two, three antenna nets against two. Release 1.0 had also routed in a folder
where the repair stage then ran three more times.

Where two runs part
-------------------

The routing stage of release 1.0 was run again at 8 threads from a 4_cts.odb
of the same flow (``exp/replay``). Its log equals the release's log line for
line through global route, timing repair, antenna diodes and the write of
5_1_grt.odb, apart from run times and memory. The first line that differs is
the detailed router's track assignment:

::

   release   [INFO DRT-0186] Done with 40849 vertical wires in 7 frboxes and 37112 horizontal wires in 5 frboxes.
   replay    [INFO DRT-0186] Done with 40874 vertical wires in 7 frboxes and 37200 horizontal wires in 5 frboxes.
   release   [INFO DRT-0199]   Number of violations = 14459.
   replay    [INFO DRT-0199]   Number of violations = 14529.

The two 5_1_grt.odb databases write byte-identical DEF, and their routing
guides are the same set (597,191 guides). Listed in database order, the
guides differ from line 501,340 on (the tie nets of the lane 3 SRAM's test
pins come in another order). The netlist, placement and guides are therefore
the same, and only the order of the objects in the database differs. The
detailed router's result follows that order.

Fix
---

Detailed routing is now its own stage (``flow/detail_route.tcl``). The
global-route stage writes 5_1_grt.def and its guides besides 5_1_grt.odb.
The detailed-route stage reads the DEF, which lists components and nets by
name, connects the supplies again, sorts the guides by net and by line, and
routes. Two runs of that stage at 4 threads from the same files
(``exp/drtA`` and ``exp/drtB``) gave:

.. list-table::
   :header-rows: 1

   * - Step
     - drtA
     - drtB
   * - track assignment (vertical / horizontal wires)
     - 40817 / 37242
     - 40817 / 37242
   * - router iterations, violations
     - 14554, 3021, 2148, 87, 11, 8, 8, 0
     - 14554, 3021, 2148, 87, 11, 8, 8, 0
   * - first antenna pass: nets routed again, then iterations
     - 29; 999, 152, 140, 0
     - 29; 999, 152, 140, 0
   * - second antenna pass: nets routed again
     - 7
     - 7

Both runs were stopped there, to free the cores, so their final databases
were not compared.

At 8 threads the stage of the release 1.1 run (b24d038) was run a second time
from that run's 5_1_grt.def and guides (``exp/drt8``). Both logs give the
same violations in every iteration (14286, 3211, 2163, 86, 9, 9, 0), 32 nets
in the one antenna pass, and none after it, and the two routed databases
write byte-identical DEF, wires included (78,573,942 bytes).

The two clean runs of release 1.1 (b24d038 and ce8bf8c, whose flows differ
only in the repair stage's round count) also wrote byte-identical DEF of
their routed databases. Their synthesized netlists differ only in the source
paths that synthesis writes into attributes.

The stages after detailed routing read its database in a new session, so
they inherit its order.
