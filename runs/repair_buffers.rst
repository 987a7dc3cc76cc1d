Repair buffers and clock balancing
==================================

Release 1.0's worst path carried 29 ``sg13g2_buf_1`` rebuffer cells in a row
(about 3.2 ns), strung by the routing stage's timing repair. Placement and
clock-tree repair remove chained rebuffer cells after each repair and repair
again by sizing; the routing stage keeps them, because removing them there
stopped the router (GRT-0703). The lane 3 path of the clean run also had its
launch clock 0.29 ns late, behind a balancing buffer.

Buffers that repair may use
---------------------------

``REPAIR_DONT_USE`` (``sg13g2_buf_1`` and ``sg13g2_buf_2``) was first applied
at every stage (d99c0fc, ``exp/base_build``, 4 threads), and then only from
global route on (the working tree of 8a69344 on release 1.0's clock-tree
database, ``exp/rt``, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.0
     - Limit at every stage
     - Limit from global route on
   * - placement before timing repair, WNS / TNS (ns)
     - -2.03 / -48.07
     - -3.07 / -113.64
     - as release 1.0
   * - chained rebuffer cells removed at placement
     - 2
     - 321
     - as release 1.0
   * - placement after repair, WNS / TNS (ns)
     - -0.11 / -0.12
     - -0.60 / -2.20
     - as release 1.0
   * - clock tree, WNS / TNS (ns)
     - -0.28 / -3.19
     - -0.56 / -7.26
     - as release 1.0
   * - global route after repair, WNS / TNS (ns)
     - -0.65 / -7.48
     - not run
     - -0.36 / -7.20
   * - chained rebuffer cells at global route, on failing paths
     - not counted
     - not run
     - 11, 0

With only strong buffers, placement repair strung 321 chained rebuffer cells
of its own and lost 0.49 ns once they were removed. The limit therefore
starts at global route, where it gained 0.29 ns:

::

   chains, global route: 11 chained rebuffer cells, 0 on failing paths

Launch leaves in clock balancing
--------------------------------

The balancing loop of the clock-tree stage now leaves a leaf without a delay
buffer where one of its sinks launches a path with less than 0.4 ns of setup
slack and the leaf already lies within the skew limit of the latest sink. On
release 1.0's placement (f304fe9, ``exp/cts``, 2 threads, with a limit of
0.5 ns, later set to 0.48 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Launch leaves spared
   * - balance buffers
     - 699
     - 688
   * - leaves left early
     - 0
     - 15
   * - sinks, placement estimate (ns)
     - 1.442 to 1.892
     - 1.396 to 1.892
   * - clock tree, WNS / TNS (ns)
     - -0.28 / -3.19
     - -0.28 / -3.30

The rule changes little at this stage, where the worst paths are others. Its
effect on the routed lane 3 path is judged in the release run.
