Repair stage on the routed database
===================================

``flow/eco.tcl`` loads ``5_route.odb``, clears the trunk's non-default rule,
extracts parasitics in a session of its own as sign-off does, and then runs
rounds of repair. A round removes chained rebuffer cells, gives each net over
its slew or capacitance limit a stronger driver or one buffer, repairs setup
by sizing and hold at the slow, typical and fast corners, legalizes the new
and resized cells, routes the touched nets again with antenna passes and
extracts once more. The stage keeps the database of the best round as
``5_3_eco.odb``.

The run below took the routed database of the release 1.0 run through the
stage as changed on fb59a78, at 4 threads and with
``CORNERS="slow typ fast"``, in 92 minutes. Round 2 was kept.

Results
-------

Every figure is the stage's own extraction at the slow corner for setup and
at the fast corner for hold. On the routed database it gives the release
run's figures exactly.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Worst hold, fast (ns)
     - Slew pins
     - Antenna nets
     - Chained rebuffer cells
   * - routed, before repair
     - -0.44
     - -9.97
     - -0.0060
     - 10 on 2 nets
     - 2
     - 105
   * - release 1.0 stage, round 1 and kept round 2
     - -0.20, -0.20
     - -0.88, -0.72
     - +0.0213
     - 10 on 2 nets
     - 2
     - 105
   * - round 1 (105 chained cells removed, 2 buffers, 21 cells sized, 4 hold cells)
     - -0.20
     - -0.33
     - +0.0211
     - 0
     - 2
     - 0
   * - round 2 (2 cells sized), kept
     - -0.20
     - -0.20
     - +0.0211
     - 0
     - 1
     - 0

One endpoint fails after round 2, ``sym_energy_q[18]`` of lane 3 (three
after round 1), from ``dump_energy_q[1]`` through the ripple carry of the
lane's energy sum. Its last gate is a single-size ``sg13g2_xnor2_1`` that
drives 121 fF at 1.56 ns, below the slew limit, so the electrical step does
not act on it:

::

        2    0.012    0.065    0.089    6.419 ^ _131578_/Y (sg13g2_nand2_2)
        1    0.121    1.563    1.236    7.654 ^ _131594_/Y (sg13g2_xnor2_1)
                      1.564    0.032    7.687 ^ gen_lane[3].u_corr_lane.sym_energy_q[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
                              -0.635    7.486   library setup time
   ...
                                       -0.201   slack (VIOLATED)

The antenna net left after the last pass is ``net16653``. Every detailed
route of the stage ended with no violation. ``report_design_area`` gave
1,710,408 um2 against 1,711,133 um2 after the release 1.0 stage.

Wire removal
------------

The stage used to log ``eco: 22 new, resized or moved cells, 113913 removed,
0 nets to route again``. The removed cells were the fillers, because the
snapshot was taken before ``remove_fillers``. On a loaded ``5_route.odb``,
``getWire`` returns a wire for 72,472 of the 72,839 signal nets, and the
others are the 367 nets without a load described below. The touched nets had
lost their wires before the step ran. Counted over the old stage with the
same database:

.. list-table::
   :header-rows: 1

   * - Point in round 1
     - Signal nets with a wire
   * - after ``global_route -start_incremental``
     - 72,472
   * - after setup repair (18 cells sized)
     - 72,417
   * - after hold repair (4 cells)
     - 72,413

Inside an incremental global route, the global router takes over every net
whose cells change and removes its wire when it routes the net again, either
during ``repair_timing`` or at ``global_route -end_incremental``. A cell
moved by hand kept its nets' wires until ``-end_incremental``, which then
removed 21 wires. The step now runs after ``-end_incremental``, takes its
snapshot after the fillers are gone, and removes any wire left on a touched
net. It found none:

::

   eco: 27 new, resized or moved cells and 105 removed cells touch 87 nets
   eco: 87 of 87 touched nets lost their wires in global routing, 0 more here

Slew and capacitance
--------------------

The electrical step reads the pins over their limit from
``report_check_types -violators`` at each corner and stops on a line that it
cannot read. Each net gets the smallest larger size of its driver of drive 4
or more (the largest where none reaches 4), or where the driver has only one
size, an ``sg13g2_buf_4`` at the driver. Reset nets that carry antenna diodes
are left out by query (a ``RESET_B`` load and an ``sg13g2_antennanp`` load on
one net). The routed database has one such net, with 9 loads, and it is
within its limits.

::

   eco: _005037_, driver _192758_ sg13g2_xnor2_1, electrical_buffer25975 (sg13g2_buf_4) at the driver
   eco: _014943_, driver _203633_ sg13g2_o21ai_1, electrical_buffer25976 (sg13g2_buf_4) at the driver
   eco: 2 nets over a slew or capacitance limit, 0 drivers sized, 2 buffers, 0 left out

After round 1 no pin is over its slew or capacitance limit at any corner, and
round 2 found no net to repair.

Rebuffer chains
---------------

``rebuffer_chains`` finds 105 chained ``sg13g2_buf_1`` rebuffer cells on the
routed database. ``remove_buffers`` inside the incremental global route
stops it (``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position``), and ahead of ``-start_incremental`` it
leaves the 9 nets that remain without guides, so the router never routes
them. The stage therefore removes them by hand once global routing is open.
Each load of a chained cell moves to the cell's input net, and the cell and
its output net are deleted. The router then routes the merged nets again. The
count is logged before the stage and after each round, and the last line
gives it for the kept database.

Drivers without parasitics
--------------------------

Every extraction leaves 654 drivers unannotated, and each has no wire
because its output has no load:

.. list-table::
   :header-rows: 1

   * - Class
     - Drivers
     - Masters
   * - tree builder's dummy loads (``clkload*``), output pin without a net
     - 287
     - 86 ``sg13g2_inv_4``, 74 ``sg13g2_buf_8``, 66 ``sg13g2_inv_2``,
       61 ``sg13g2_inv_1``
   * - synthesized cells whose net has no other pin
     - 367
     - 281 ``sg13g2_inv_1``, 31 ``sg13g2_nand2_1``, 22 ``sg13g2_nor2_1``,
       14 ``sg13g2_and2_1``, 12 ``sg13g2_o21ai_1``, 6 ``sg13g2_nand2b_1``,
       1 ``sg13g2_a21o_1``

Most of the second class drive bits of the prefix-tree wires that the RTL
marks ``(* keep *)`` and that the next level does not read (per lane
``mag_any2``, ``accum_g3``, ``accum_p3``, ``rot_carry1``, ``add_g4`` and
others). They are unloaded in the synthesized netlist already. No pin joined
by abutment and no tie cell is among them. The stage now sorts the drivers
into these classes, and a driver that has a load and no parasitics counts as
an open net, like a partially annotated one, so that a round with more of
them than the routed database is not kept:

::

   eco: 654 drivers without parasitics, 287 without a net, 367 without a load, 0 with loads ; 0 partially annotated

Removing the ``*D_NET`` of ``_005037_`` from the slow corner's SPEF made the
same check report ``1 with loads _192758_/Y``.

Clock trunk width
-----------------

The routing stage routes ``clock_root`` and the spines with the
``clock_trunk`` rule at double width. The repair stage clears the rule,
because the reloaded router rips up a net that keeps it and leaves it open,
and the detailed router then writes the kept wires back at the default
width. The
trunk and spines keep their paths and lengths but leave the stage at the
default width. The widths were read from each net's ``dbWire`` with
``odb.dbWirePathItr`` (width the short side of each non-via shape,
length the long side):

.. list-table::
   :header-rows: 1

   * - Net
     - ``5_route.odb``
     - ``6_final.odb``
   * - ``clock_root``
     - ``clock_trunk``, 1131.1 um Metal4 and 54.6 um Metal5 at 0.4 um
     - no rule, the same wires at 0.2 um
   * - ``clock_spine_0``
     - ``clock_trunk``, 1960.2 um Metal5 and 126.7 um Metal4 at 0.4 um
     - no rule, the same wires at 0.2 um
   * - ``clock_spine_1``
     - ``clock_trunk``, 2038.0 um Metal5 and 257.6 um Metal4 at 0.4 um
     - no rule, the same wires at 0.2 um

The kept database of the run above reads the same as ``6_final.odb``, and
``6_final.def`` agrees (``NEW Metal4 ( 13920 374220 200 ) ( * 1147440 200 )``
on ``clock_root``). The integration notes give no trunk width, and their
clock insertion, skew and timing views come from the final database, so they
need no change for it.

Not run or not checked
----------------------

The stage ran once, on the release's routed database, and neither the final
database nor sign-off was run on its result, so the sign-off figures of the
kept database are not known. The run did not exercise the upsizing branch of
the electrical step or the reset-net exclusion, since no such net was over a
limit. The step's reading of ``report_check_types`` was not given a
malformed line.
