Second full pass, from the retimed RTL
======================================

This pass rebuilt every stage from the retimed RTL of commit 02ef7ea through
``make signoff`` into ``build/flow`` (8 threads): synthesis, scan replacement,
floorplan with SRAM rows 1 and 2 apart (a61cb77), placement with timing repair,
the designed clock tree with five balancing rounds, routing with repair at both
corners on global-route parasitics (a06ffdf), the final database and GDS, the
whole ``signoff run`` and the project's scripts.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
   * - placement, after repair
     - -0.03
     - -0.04
     - -0.44 (no tree)
     -
     -
   * - clock tree, after repair
     - -0.16
     - -0.79
     - +0.04
     -
     -
   * - global route, before repair
     - -0.91
     - -108.5
     - +0.01
     - 0
     -
   * - global route, after repair and antenna diodes
     - -1.11
     - -11.6
     - +0.05
     - 0
     -
   * - detailed route, flow's own extraction
     - -0.77
     - -2.39
     - -0.11
     -
     - 0 router markers
   * - sign-off, slow corner
     - -1.39
     - -8.41
     - -0.033
     -
     - 0 (main and extra rules)

Global routing used 54% of Metal2, 51% of Metal3, 16% of Metal4 and 14% of
Metal5 with the adjustments of 0.65, 0.5 and 0.15, and detailed routing took
about 20 minutes, against more than an hour before.

Sign-off
--------

``SIGNOFF FAIL chubut_fhbb (not signed off): 20 passed; failed: equiv, rtl,
structure, crossings, drc, clocks, record; open: antenna, slack, electrical``

Of the failed checks, equiv, rtl, structure, crossings, drc and clocks failed
only because their rows in ``signoff/pending`` no longer named a miss: the tie
cell per load, the stitch fix, the rebuilt netlist and the SRAM gap cleared
them. The kit's DRC deck, extra rules included, found no marker (2,154 s), and
LVS, gate-level simulation, IR drop (0.14%), power (96.3 mW over the
workload) and the clock-pin slew (112.5 ps at the typical corner) passed.
``record`` failed because ``runs/signoff.csv`` had no row yet.

Open items of this run:

- setup -1.39 ns at the slow corner on 40 endpoints. The worst path runs
  through ``_140775_`` (``sg13g2_a221oi_1``) driving 218 fF at 4.2 ns of
  slew, which the flow never repaired: its estimates were below sign-off's
  wire capacitance, and logic near ``scan_mode`` was held constant by case
  analysis in the flow.
- hold -0.086 ns at the fast corner on 15 endpoints, on shift paths into
  ``SCD`` pins.
- electrical: ``scan_mode``'s net, 180 loads on one ``sg13g2_buf_4``, at
  5.8 ns of slew, and one pin at 320 fF against 300 fF.
- antenna: five Metal2 nets with ratios from 217 to 345 against 200 after
  three rounds of diode repair.
- the project's clock tree check: ``core_clk insertion 2.215 ns (limit 2.7),
  skew 0.764 ns (limit 0.6) over 8106 sinks``. The latest sinks are the lane
  sample registers behind the buffers that the slew fix put in series after
  balancing.

``scan_shift`` passed on all nine chains (lengths 1,012 to 70, 8,164 scan
flops) and ``check_topmetal2`` found no TopMetal2 shape.

Fixes that followed
-------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix (commit 9926464, f2f1e55 and the next)
   * - ``scan_mode`` slew and unrepaired logic behind it
     - case analysis in the flow's SDC made the net constant, and
       ``repair_design`` skips constant nets
     - the flow leaves ``scan_mode`` free, bounded to one period into both
       domains; sign-off still holds it low
   * - setup 0.6 ns worse at sign-off than in the flow
     - sign-off extracts the slow corner at 1.12 times the nominal wire
       capacitance and the fast corner at 0.88 times
     - the flow's layer and wire RC are scaled by corner the same way
   * - clock skew 0.764 ns
     - slew buffers in series after balancing
     - over-slew registers move to the nearest leaf of the same tree, and the
       few left get their buffer before balancing

Third run, with the fixes
-------------------------

The fixes above were built by ``make final`` into a separate folder (8
threads, commits f2f1e55 and 8a37271), and ``signoff run --record`` and the
project's scripts were run on the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
   * - placement, after repair
     - -0.11
     - -0.12
     - -0.39 (no tree)
     -
     -
   * - clock tree, after repair
     - -0.27
     - -5.82
     - +0.04
     -
     -
   * - global route, before repair
     - -0.94
     - -180.1
     - +0.04
     - 0
     -
   * - global route, after repair and antenna diodes
     - -0.69
     - -35.8
     - +0.02
     - 0
     -
   * - sign-off, slow corner
     - -0.515
     - -2.03
     - +0.009
     -
     - 0 (main and extra rules)
   * - sign-off, typical corner
     - +1.546
     -
     - -0.0049
     -
     -
   * - sign-off, fast corner
     - +2.155
     -
     - -0.0245
     -
     -

The flow's figures are now at sign-off's wire capacitance, so the placement
and tree stages read worse than in the second run while sign-off reads better.
In the clock tree stage 27 registers moved to a nearer leaf and two got a
buffer, and five balancing rounds added 3,009 buffers. Global routing used
55% of Metal2, 51% of Metal3, 16% of Metal4 and 14% of Metal5, with no
overflow.

``SIGNOFF FAIL chubut_fhbb (not signed off): 20 passed; failed: equiv, rtl,
structure, crossings, drc, clocks; open: antenna, slack, electrical``

Equiv, rtl, structure, crossings, drc and clocks failed only on their stale
pending rows, which are now removed. The kit's DRC deck with the extra rules
found 0 markers (2,327 s). LVS, gate-level simulation, routing, grid and
power passed. Static drop is 0.22%, power over the workload 101.8 mW, and the
clock-pin slew 87.9 ps at the typical corner.

The worst setup path at the slow corner::

    gen_lane[5].u_accum.refresh_from_rd_a_q/Q        0.51   2.10
    place21979/X (sg13g2_buf_1)                      0.34   2.88
    _145334_/Y (sg13g2_a221oi_1)  185.5 fF, 3.60 ns  2.87   5.75
    _145336_/Y (sg13g2_inv_1)                        1.31   7.07
    ...
    gen_lane[5].u_accum.s3_over_q/D                         8.45   slack -0.515

One single-drive gate on a long wire carries 2.9 ns of the path. It is also
the worst of the 11 slew misses, so it had changed after the routing stage's
last ``repair_design`` or was estimated short there. The worst hold path, at
the fast corner, ends at an SRAM data pin (``A_DIN[19]`` of lane 1, -0.0245 ns,
required 0.307 ns of hold).

The project's scripts: ``core_clk insertion 2.180 ns (limit 2.7), skew 0.610
ns (limit 0.6) over 8106 sinks`` (fail by 0.010 ns, latest sink lane 0's
``sample_first_q``, earliest 1.570 ns); ``scan_shift: PASS, 9 of 9 chains``;
``topmetal2: PASS, 0 shapes on TopMetal2``.

No congestion picture was made: the routing-congestion heat map needs the GUI,
which did not write an image in the headless session (GUI-0078). The usage
table above is from the global router's report.

Still open
----------

A repair stage on the routed database is the next step: resizing
``_145334_`` and its like would take most of the setup and slew misses. The
attempt at one failed as described in the commit that withdrew it (RSZ-0074
inside the router's incremental mode, a crash outside it).
