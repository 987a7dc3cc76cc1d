Antenna repair after detailed routing
=====================================

The routing stage adds diodes on the global router's estimate, then routes in
detail. ``check_antennas`` then lists the nets over the ratio, and each pass
of ``antenna_pass`` (``flow/antenna.tcl``) repairs them and routes them again,
up to ``ANTENNA_PASSES`` times. The repair stage runs the same pass after each
of its own routes.

Cause
-----

In the release run of 26dfadc the routing stage's five passes started on 28,
7, 3, 3 and 2 nets and left 2, and the repair stage ended every round with
two. Both nets that the routed database kept fail on Metal2 at a gate that
ends a run of about 300 um of Metal2. The run of ``net16653`` climbs from the
gate of ``_219107_`` and reaches the driver's side only through a short Metal3
jog, where the router moved it to another track::

    Metal2  923.90 842.30  924.10 871.18   from the gate pin
    Metal2  921.98 691.10  922.18 842.50
    Metal2  922.94 560.60  923.14 691.30
    Metal3  921.50 560.60  923.14 560.80   jog towards the driver

The Metal2 island at the gate therefore holds no diffusion. Earlier repairs
had put five diodes on the net, between 19 and 91 um from the gate, and the
router had joined each of them through Metal3 or Metal4, so none counted for
that island. Run once more on the release's routed database, the old pass
added one more diode to each net, and both nets came out with the ratios that
they went in with (261.45 and 268.15). The Metal4 miss of the repair stage
(``net15328`` at ``place15328/A``, 327.65) has the same form one level up. Its
372 um of Metal4 are split by a Metal5 jog of 1.6 um, and the net had no
diode.

Fix
---

Each pass now reads the failing pins and the first layer on which each fails
from the report, and places its own diode in the nearest free sites, within
two rows and 20 um of the gate pin, or else within six rows and 60 um. The
diode gets guides on Metal1 to Metal3 from the gate's gcell to its own. A net
that fails on Metal2, the lowest routing layer, also has every Metal2 guide
longer than one gcell moved to Metal4, with Metal2 and Metal3 guides left at
each pin and at each end of a moved run. The long run is then routed on
Metal4, and the island at the gate is only the pin's stub. Clock nets keep
their guides, because jumpers on the Metal5 trunk and spines had left them
open. The failing nets lose their wires and are routed again from their
guides. ``repair_antennas`` is no longer used after detailed routing.

Results
-------

Each trial loaded a database of the release run of 26dfadc and ran the passes
of ``flow/antenna.tcl`` as changed here (on fb59a78) with 3 threads. The
replay of the routing stage started from its global-route database
(``5_1_grt.odb``) and ran the stage's filler placement, detailed routing and
pass loop in one session, as ``flow/route.tcl`` did at fb59a78 (detailed
routing is now the stage of ``flow/detail_route.tcl``). The other two trials
reloaded a routed database and cleared the trunk's double-width rule first, as
the repair stage does. Detailed routing took 36 minutes, and each pass 12 to
13.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets over the ratio, on the routed database and after each pass
   * - release routing stage, old pass
     - 28, 7, 3, 3, 2, 2
   * - replay of the routing stage, new pass
     - 28, 1, 0
   * - release routed database, old pass
     - 2, 2 (ratios unchanged)
   * - release routed database, new pass
     - 2, 0
   * - release final database, new pass
     - 2 (on Metal2 and Metal4), 0

In the replay the 31 failing pins of the first check failed on Metal4 (18),
Metal2 (8) and Metal3 (5). The first pass placed 31 diodes and lifted the
guides of the 8 nets that failed on Metal2. The net left after it,
``net20687``, failed on Metal4 at ``place20685/A`` (206.93), because its diode
13 um away in the same row had been joined through Metal5. The second pass
placed another diode and cleared it.

.. list-table::
   :header-rows: 1

   * - Net, release routed database
     - Metal2 before (um)
     - Metal2 after (um)
     - Metal4 before (um)
     - Metal4 after (um)
   * - ``net16653``
     - 391.9
     - 32.2
     - 46.6
     - 399.6
   * - ``gen_lane[1].u_corr_lane.held_slot_q[5]``
     - 316.7
     - 19.9
     - 25.4
     - 324.3

On the final database the diode for ``place15328/A`` went into the row above
the gate and was joined on Metal2 to the gate's own Metal2 line, and the net's
wire was otherwise routed as before, Metal5 jog included.

Sign-off's antenna check (``signoff run --only antenna``) on the release's
routed database::

    fail nets: 2 nets break an antenna rule: net16653 on Metal2 at _219107_/A1
    (ratio 261.45, at most 200.00), gen_lane[1].u_corr_lane.held_slot_q[5] on
    Metal2 at gen_lane[1].u_corr_lane.late_slot_q[4]$_DFFE_PN0P_/SCD (ratio
    268.15, at most 200.00)

and on that database after one new pass, and on the replay's routed database::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Sign-off's routing check (``--only routing``) passed on the replay's routed
database (0 of 72,839 signal nets open, 0 shorts, 0 rule violations), and so
did its placement check. The passes of the replay logged::

    antennas: 28 nets routed again, 31 diodes beside failing gates, guides of 8 nets lifted off Metal2
    antennas: 1 nets routed again, 1 diodes beside failing gates, guides of 0 nets lifted off Metal2

Not checked
-----------

The repair stage was not run with the new pass. No failing clock net
occurred, so the path that gives a clock net a diode but keeps its guides was
not exercised, and every failing gate found a free site within 60 um. Timing,
slew and KLayout DRC were not measured on the trial databases. A report with
a violation outside a pin, and one with no violation, each stop the pass with
an error, as was seen on two such reports.
