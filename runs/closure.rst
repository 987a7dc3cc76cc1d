Closure of the sign-off misses of 8a37271
=========================================

The third full pass (8a37271, ``runs/second_full_pass.rst``) left setup,
hold, slew, capacitance, antenna and clock-skew misses. This record follows
each class to its cause and gives the fix and the figures before and after.
The outline stayed frozen throughout: die 2172.96 x 1448.64 um, now written
into ``flow/config.mk`` as fixed figures and held by ``make check-floorplan``
(outline ok, 52.59% at the start of placement, die area 3,147,837 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - What it decided
   * - placement at 7a370fe
     - ``build/flow``
     - the fixed outline gives the placement of 8a37271 again (-0.11 ns,
       TNS -0.12 ns after repair, ideal clocks)
   * - clock tree, old and new builder, same placement
     - ``build/flowA_oldcts``, ``build/flow``
     - gated subtrees of fanout 8
   * - route A (old layer RC) and route B (layer RC fitted to sign-off)
     - ``build/flow``, ``build/flowB``
     - route A stopped at its last line when its script was edited under it
       (``invalid command name "design_area"``) and was dropped; route B is
       the reference routed database below
   * - repair attempts 1 to 4
     - ``build/eco_dev``, ``build/flowB``
     - the routed-database repair stage
   * - release run of c8855cf
     - clean clone, empty ``build``
     - ``make signoff``, figures in the README

Parasitic correlation
---------------------

``make correlation`` reloads the global-route database of 8a37271 with the
flow's settings (it reproduces the flow's own -0.69 ns and TNS -35.84 ns)
and compares the 200 data nets of sign-off's worst slow-corner setup paths
with sign-off's SPEF. A fit over 61,856 routed signal nets shows what
sign-off's extraction charges per layer: about 0.13 to 0.155 fF/um on
Metal2 to Metal5, 0.44 ohm/um and 20 ohm per via. The platform's figures
give Metal5 half that capacitance, the vias a tenth of that resistance and
Metal2 and Metal3 three to six times the resistance. ``flow/layer_rc.tcl``
holds the fitted values, and the routing stage estimates with them.

.. list-table::
   :header-rows: 1

   * - Over the 200 nets, sign-off / flow (median)
     - Before
     - After
   * - wire capacitance
     - 0.948
     - 1.122
   * - wire resistance
     - 1.477
     - 0.791
   * - wire delay, slow corner
     - 1.277
     - 1.000

.. list-table::
   :header-rows: 1

   * - Setup, slow corner, all 24,963 endpoints
     - WNS (ns)
     - TNS (ns)
     - 90th percentile of the slack difference to sign-off (ns)
   * - sign-off
     - -0.515
     - -2.03
     -
   * - flow estimate before
     - -0.692
     - -35.83
     - 0.498
   * - flow estimate after
     - -0.398
     - -4.16
     - 0.241

The fitted estimate still reads long Metal4 and Metal5 nets on the critical
paths low (sign-off's capacitance is 1.28 and 1.43 times the estimate there),
so it is about 0.12 ns optimistic in WNS. On the routed database the repair
stage extracts as sign-off does (same rules file, capacitance scaled 1.12 and
0.88 through the SPEF's unit) and reproduced sign-off's figures of 8a37271
exactly: setup -0.52 ns and TNS -2.03 ns, hold -0.0049 ns typical and
-0.0245 ns fast.

Clock tree
----------

The latest sinks were the registers behind clock gates. The tree builder hung
a binary tree under each gate, five buffer levels under a gate of 128
registers:

::

   clock_tap_0_3_buffer/X (sg13g2_buf_16)                 7.724
   gen_lane[0].u_corr_lane.u_sample_gate.u_cell/GCLK       8.021
   clkbuf_0_gen_lane[0].u_corr_lane.sample_clk/X           8.176
   ... four more sg13g2_buf_8 levels of fanout 2 ...
   gen_lane[0].u_corr_lane.window_first_q$_DFF_PN1_/CLK    8.706

Each gate now drives one buffer beside it, and under that buffer
``flow/clock_tree.tcl`` builds a tree of fanout 8 by halving the sinks along
their wider spread, two levels for up to 512 sinks. On the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Before (8a37271 builder)
     - After
   * - sinks after balancing (ns)
     - 1.660 to 2.117
     - 1.442 to 1.892
   * - balancing rounds, buffers
     - 5, 3,009
     - 3, 699
   * - buffers under clock gates
     - (tree builder)
     - 589 below 111 gates
   * - clock buffer area (um2)
     - 87,106
     - 32,639 and 17,171 of gated-tree buffers
   * - setup after the stage, WNS / TNS (ns)
     - -0.27 / -5.82
     - -0.28 / -3.19

On 8a37271, ``scripts/clock_power.py`` puts 31.5% of sign-off's 101.8 mW in
the tree's buffers and gates (5,236 tree cells, 111 gates, the registers'
clock pins not counted).

Electrical
----------

The worst slew pin of 8a37271, ``_145334_`` (an ``sg13g2_a221oi_1``, the
only size of that cell), drove 185 fF at 3.6 ns. The routing stage repaired
on global-route estimates without margin and never repaired after timing
repair, so a net whose detailed route came out longer than its estimate was
left. With the repair stage's extraction, ``repair_design`` placed a buffer
after it, but the old net kept its sign-off parasitics until it was routed
and extracted again, so the miss showed until the next round. The routing
stage now repairs with 20% slew and capacitance margin, once before and once
after timing repair. On route B the slew misses fell from 11 to 2 (worst
2.76 ns on ``gen_lane[3].u_corr_lane.rot_q[18]``) and the capacitance misses
from 5 to 2.

Antennas
--------

Four of the six nets of 8a37271 were leaf nets of ``u_peak_select.status_clk``
with 417 um and 359 um of Metal2. The global router gives leaf clock nets
the signal layers, and each pass added a diode that the router joined to the
net above the failing Metal2 island, so the same nets failed after every
pass (34, 11, 7, 6). The gated subtrees are now built by the flow, and a pass
removes the wires of the nets that still fail so that they are routed again
with their diodes. Routing passes in the release run: 28, 7, 3, 3, 2 nets;
in the repair stage's second round 2, 1, 1, and 2 again after the last pass.
The two left are ``net16653`` on Metal2 (ratio 261) and ``net15328`` on
Metal4 (328).

Routed-database repair
----------------------

``flow/eco.tcl`` extracts, repairs slew and capacitance, repairs setup by
sizing first and with buffers only where sizing leaves a failing path, then
hold at the slow, typical and fast corners, legalizes only new and resized
cells, removes the wires of their nets, routes incrementally and extracts
again.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Database
     - Result
     - Cause
   * - 1
     - 8a37271
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` in detailed routing
     - extraction in the same session rewrites the wires it reads; it now
       runs on a copy of the database in a session of its own
   * - 2
     - 8a37271
     - one round, 86 cells changed: -0.52 to -1.65 ns, TNS -2.03 to -156 ns
     - as in attempt 3
   * - 3
     - route B
     - one round, 61 cells changed: -0.50 to -1.27 ns, TNS -13.3 to -464 ns
     - ``report_parasitic_annotation`` found the trunk and both spines
       partially unannotated: reloaded, the router had ripped up their
       double-width wires and left them open, so the clock came 0.4 ns early
       in one band
   * - 4
     - route B
     - stopped in its first round to give the machine to the release run
     - the wide-wire rule is cleared before routing, a round that opens a
       net is rejected, and the stage keeps its best round
   * - 5
     - release run, c8855cf
     - one round, 63 cells changed: -0.44 to -1.79 ns, TNS -10.0 to -1,416
       ns, no net open; the stage rejected the round
     - ``repair_design`` split the diode-loaded nets of the reset tree
       (fanout 9 against 8) with ``sg13g2_buf_1`` cells chosen for nets that
       had no parasitics yet; ``fanout25992`` drove 0.229 pF at 1.44 ns
   * - 6
     - release run, 977e759
     - stopped in its first round: ``repair_design`` still found 26 fanout
       violations and inserted 38 buffers, after which 1,231 endpoints
       failed setup
     - ``set_max_fanout`` on the design does not lift the Liberty's limit
   * - 7
     - release run, 26dfadc
     - see the release figures
     - no ``repair_design`` in the stage; setup by sizing only, hold by delay
       cells, new buffers of drive 4 or more

Release run
-----------

``make signoff NUM_CORES=8`` ran on a clean clone with an empty ``build/``.
Synthesis to routing ran at 4181dd8; the repair stage, final database and
sign-off at 26dfadc, whose later changes touch only ``flow/eco.tcl``, so the
content-hashed stamps of the earlier stages held. The repair stage's rounds
were judged on its own extraction, which matched sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Slew pins
     - Antenna nets
   * - placement, after repair
     - -0.11
     - -0.12
     - -0.39 (no tree)
     -
     -
   * - clock tree, after repair
     - -0.28
     - -3.19
     - +0.04
     -
     -
   * - global route, before and after repair
     - -0.52, -0.65
     - -27.45, -7.48
     - -0.01, +0.04
     -
     -
   * - routed, extracted
     - -0.44
     - -9.97
     - -0.0060 (fast)
     - 10
     - 2
   * - repair round 1 (18 cells sized, 4 hold cells), routed, extracted
     - -0.20
     - -0.88
     - +0.0213 (fast)
     - 10
     - 2
   * - repair round 2 (2 cells), kept
     - -0.20
     - -0.72
     - +0.0213 (fast)
     - 10
     - 2
   * - sign-off, slow corner
     - -0.202
     - -0.718
     - +0.0213 (fast)
     - 10
     - 2

``signoff run`` in ``make signoff`` gave SIGNOFF OPEN: 27 checks passed, and
antenna, slack and electrical failed on their pending rows. On the final
database and sign-off's slow-corner SPEF, ``scripts/clock_tree_check.tcl``
read core_clk insertion 1.917 ns and skew 0.511 ns over 8,106 sinks, a pass
(8a37271: 2.180 ns and 0.610 ns; 1.927 ns and 0.520 ns on the routed
database before repair). The other scripts of ``make signoff`` passed as
well: scan shift on 9 of 9 chains (8,164 flops), no TopMetal2 shape, the
accumulate loop met in every lane with no exception (worst +0.046 ns, lane 4,
``upd_from_sum_qq`` to ``sum_q[6]``), and the views and their check (100
ports within 0.05 ns of flat timing at three corners). ``make signoff``
exited 0, since its sign-off verdict was OPEN.

After the run, a picture target given that build folder as ``FLOW_DIR`` from
another checkout found the stamps' paths changed and rebuilt synthesis to the
tree stage there before it was stopped; the final database, GDS, sign-off
outputs and views of the run were not touched, but the earlier stage
databases in that folder are no longer the run's. Sign-off's power report puts 24.0 mW of the 93.6 mW
typical-corner workload power in the clock network (8a37271: 101.8 mW in
all). The placed cell area fell from 1,173,933 to 1,133,534 um2.

The worst setup path of sign-off runs from
``gen_lane[1].u_corr_lane.end_stage_q[8]`` to ``dump_energy_q[0]`` through 29
``rebuffer`` cells (``sg13g2_buf_1``) in a row, about 3.2 ns of the path:

::

   4.4600 v _113284_/Y (sg13g2_nand3_1)
   4.6416 v rebuffer25635/X (sg13g2_buf_1)
   ...
   7.7788 v rebuffer25607/X (sg13g2_buf_1)
   7.9734 v gen_lane[1].u_corr_lane.dump_energy_q[0]$_DFF_PN0_/D
   -0.202 slack (VIOLATED)

The routing stage's timing repair strung them, and the chains are kept there
because removing them on global-route parasitics stopped the router
(GRT-0703). Removing them on the routed database, where ``rebuffer_chains``
in ``flow/load.tcl`` finds them, is the next change to the repair stage; it
was not run. The slew misses are on the nets of ``_192758_`` and
``_203633_``, which the repair stage no longer touches.

``signoff run --release`` on the same database: SIGNOFF FAIL, with antenna,
slack and electrical as above and ``record`` (cell area, excepted endpoints,
power and setup slack had moved from the figures recorded at 8a37271).
``signoff run --record`` over the checks that give those figures renewed
``runs/signoff.csv``.
