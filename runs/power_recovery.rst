Power recovery
==============

Release 2.0 is a new implementation of the rolled-in RTL whose clock tree,
clock gating and repair were changed for power. Two runs of ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone with an empty
``build/`` carried it to sign-off: one of cca271c (179 min to the end of the
views), and one of 9c69f0d (162 min), which adds useful skew to the repair
stage and is the release run. The two runs wrote the same database up to the repair
stage, and the 9c69f0d run's repair added seven clock buffers there.

=======================================  ===============  ===============
Sign-off and scripts                     cca271c          9c69f0d
=======================================  ===============  ===============
power over the workload                  79.896 mW        79.916 mW
clock network power                      14.023 mW        14.041 mW
setup, slow corner                       -0.191 ns, 6     -0.054 ns, 2
                                         endpoints        endpoints
hold, slow / typical / fast              +0.120 / +0.087  +0.120 / +0.087
                                         / +0.022 ns      / +0.022 ns
loop slack, worst lane                   +0.263 (lane 4)  +0.263 (lane 4)
core_clk insertion / skew, every sink    2.217 / 0.834    2.238 / 0.855
sign-off verdict                         FAIL (slack)     FAIL (slack)
clock-tree script                        FAIL (skew)      FAIL (skew)
scan shift, TopMetal2, loop slack,       PASS             PASS
unloaded cells, views' check
=======================================  ===============  ===============

Both power goals are met, by 10.1 and 6.0 mW. The release is not signed off:
setup misses on two endpoints and skew over every sink is over the 0.6 ns
limit. Every other check of sign-off passed in both runs. The tables below
are the cca271c run's unless they say otherwise; the 9c69f0d run's figures
differ only where the table above shows it, and its power by part only by
its seven useful-skew buffers (0.020 mW).

Power by part
-------------

Sign-off's per-instance power at the typical corner over the workload,
summed by ``make power-parts`` for release 1.2 (e4b0129) and for the
cca271c run. The clock-pin column is the registers' power with only their
clock toggling.

======================================  =====  ======  =====  ======  ==========
Part                                    Cells  mW      Cells  mW      Clock pin
                                        1.2    1.2     2.0    2.0     1.2 / 2.0
======================================  =====  ======  =====  ======  ==========
root, spine and tap buffers                19   1.196     19   0.767
feeder buffers of the gates                 0   0.000     12   0.300
inner tree buffers                        176   4.301    176   2.791
leaf buffers                              678  12.412    615   7.448
balance buffers                           694   3.093     61   0.148
dummy loads                               287   0.960      0   0.000
split and slew buffers                      1   0.002      2   0.017
clock gates                               111   0.411    120   0.434
gated subtree buffers                     589   1.525    990   2.044
cfg_clk tree and the ECO's leaf            26   0.131     17   0.073
**clock network**                        2581  24.030   2012  14.023
registers, free-running core_clk         4765  31.661   4102  27.517  26.98 / 22.85
registers, behind a gate                 3335   4.856   3998   4.989   1.79 / 1.90
registers, cfg_clk                         70   0.109     70   0.109
SRAMs                                       6  22.492      6  22.492
SRAM input delay chains                   370   0.204    240   0.124
other hold cells                          677   0.050    479   0.023
combinational logic, lanes              45271   8.838  45372   9.067
combinational logic, dehop mixer         4125   1.125   4480   1.197
combinational logic, other units         9841   0.346  10026   0.353
**total**                              186796  93.713 187243  79.896
======================================  =====  ======  =====  ======  ==========

The clock network fell by 10.0 mW and the free-running registers' clock pins
by 4.1 mW. Combinational logic rose by 0.3 mW, about what the plan gave for
the transition limit's repair.

Fixes and their gains
---------------------

Each fix was judged at the clock tree stage with OpenROAD's ``report_power``
at the typical corner on release 1.2's workload activity and placement
parasitics. That estimate gave 24.3 mW of clock power for release 1.1's own
tree, against sign-off's 24.0 mW for release 1.2. The gains below are
sign-off's, part by part, unless a line says otherwise.

============================================  =========  ===============================
Fix                                           Gain (mW)  Parts
============================================  =========  ===============================
tree buffers sized to their load              6.9        leaves, inner levels, and the
                                                         root, spines and taps that now
                                                         drive ``sg13g2_buf_4`` inputs
balance delay ahead of the highest subtree    2.9        balance buffers
no dummy loads of the tree builder            1.0        dummy loads
four new clock gates on idle registers        4.0        registers' clock pins
gates on their nearest tap, through feeders   -0.3       feeder buffers
gated trees in compact groups                 -0.5       gated subtree buffers, with
                                                         the new gates' trees
============================================  =========  ===============================

The parts overlap a little: the new gates also took 63 leaves off the
free-running tree, which the first line counts.

Leaf and tree buffers sized to their load. Every buffer that the tree
builder places below a tap is made ``sg13g2_buf_4``, and set back to
``sg13g2_buf_8`` only where a clock pin that it drives would then be over the
slew aim of 0.15 ns at the slow corner. In the run 774 of 791 stayed
``sg13g2_buf_4``, and the clock pins' worst slew at the typical corner is
80 ps (86 ps in release 1.2).

Balance delay ahead of subtrees. Each balancing round puts one
``sg13g2_buf_4`` ahead of the highest driver (a spine, a tap, a feeder, a
gate or a tree buffer) whose sinks include one below the skew target and can
all take 0.15 ns more without passing the latest sink. The target stays at
0.45 ns. The run placed 61 balance buffers, 12 of them ahead of a subtree,
where release 1.2 placed 694.

Clock gates on their nearest tap. A gate hangs on the tap nearest to it,
through feeder buffers of at most eight gates where the tap has too few free
loads. Release 1.2's rule (the nearest tap with a free load) sent lane 0's
sample gate to the far end of the other band on the rolled-in placement,
which made it the latest sink by 0.6 ns and cost 5,408 balance buffers in the
rebuild at release 1.2's settings (``power_baseline.rst``).

Clock gates on idle registers. Four gate kinds put 663 free-running flops
behind gates that are open 0 to 5% of the workload's cycles: the lane's
window, end, held and late slots (six ``u_tag_gate``, 360 flops), the output
ring (``u_ring_gate``, 135), the peak merge registers (``u_merge_gate``,
132) and the stagger shadows (``u_stagger_gate``, 36).

Gated trees in compact groups. Below a gate, the sinks of one buffer span at
most 120 um (x plus y), and slow pins are buffered in groups by place. On the
placement of the gated RTL, lane 3's sample gate had one group across sinks
1 mm apart and a slew buffer at its middle, which left its sinks at 0.39 to
0.51 ns of slew and 2.35 ns of arrival at the tree stage. The compact groups
cost 401 more gated buffers (0.5 mW).

SRAM clocks one stage early. The SRAM clock pins hang on the nets that drive
the leaf buffers, one stage ahead of the lane registers. The write data pins
are driven by the accumulate loop's adder and need up to 0.4 ns of hold at
the fast corner, which delay cells inside the loop pay for at almost three
times their delay at the slow corner. With lane 4's SRAM clocked 0.19 ns after
the loop's launch at the fast corner the loop missed setup by 0.69 ns after
the tree. The loop's worst lane now has +0.263 ns at sign-off against
+0.057 ns in release 1.2, and the SRAM input delay chains shrank from 370 to
240 cells.

Cells without a load. The three never-read bits of the peak compare's equal
vectors go from the RTL, and ``eliminate_dead_logic`` removes, before scan
replacement, the drivers that synthesis leaves at kept nets whose readers it
rebuilt from other nodes (430 cells with the cells that only fed them).
``check-unloaded`` passed on the final database (70,785 cells checked). The
keep attributes stay, because without them the loop lost 0.40 ns in a
single-module trial.

Transition limit and capacitance margin. Both modes' SDC set 1.39 ns, which
every repair step of the flow meets, and the routed repair sizes or buffers
every driver over 90% of its capacitance limit. Sign-off's ``electrical``
check passed at every corner.

Timing
------

======================================  ==================  ==================
Figure, sign-off's parasitics           Release 1.2         cca271c run
======================================  ==================  ==================
setup, slow                             +0.010 ns           **-0.191 ns**
setup, typical / fast                   +1.581 / +2.194 ns  +1.441 / +2.097 ns
hold, slow / typical / fast             +0.139 / +0.051 /   +0.120 / +0.087 /
                                        +0.008 ns           +0.022 ns
loop slack, lanes 0 to 5 (ns)           +0.508 +0.166       +0.941 +0.314
                                        +0.870 +0.808       +0.589 +0.781
                                        +0.057 +0.087       +0.263 +0.626
core_clk insertion / skew, every sink   1.898 / 0.513 ns    2.217 / **0.834 ns**
sign-off's clock skew, registers        0.488 ns            0.794 ns
clock-pin slew, typical                 86.2 ps             80.1 ps
port skew                               0.284 ns            0.274 ns
static IR drop                          0.21%               0.14%
======================================  ==================  ==================

The worst endpoints before and after:

- setup, release 1.2: ``u_peak_select.tracked_q[0]`` to lane 1
  ``end_slot_q[7]``, +0.010 ns. In the run: lane 5 ``end_stage_q[10]`` to
  ``mark_energy_q[19]``, -0.191 ns, then ``dump_energy_q[19]`` (-0.190),
  lane 2 ``mult_yq_q[1]`` to ``prod_yq_low_q[14]`` (-0.179) and three more
  product bits of lane 2 (-0.161 to -0.068). TNS -0.840 ns.
- hold at the fast corner, release 1.2: ``b_en_q`` to lane 2's SRAM, +0.008
  ns. In the run: lane 4 ``s2_energy_q[15]`` to its SRAM, +0.022 ns.

The setup misses are long datapaths of the correlator lanes (about 37 gates
and 6.0 ns of logic from ``end_stage_q`` to the energy registers), whose
capture registers sit on gated trees clocked 0.12 to 0.19 ns before the
launch. The repair stage sized its way from -1.37 ns after routing to
-0.37 ns and -0.19 ns in two rounds, and its third round found nothing more
to size. The capture leaves launch no path with less than 1.0 ns of slack,
so a later clock there is free: commit 9c69f0d adds that as a repair step
(``flow/eco.tcl``), and its run is reported below.

The skew miss comes from the gated trees. At the tree stage the sinks lay
from 1.445 to 1.889 ns, but after routing the latest sink is lane 5's
``sym_slot_q[2]`` at 2.217 ns, behind ``u_sym_gate``:

.. code-block:: text

    clock_gated_43_buffer/X      (sg13g2_buf_16)   0.302 pF   1.239 ns
    clock_gated_43_1_1_buffer/X  (sg13g2_buf_8)    0.360 pF   1.756 ns
    clock_gated_43_0_8_buffer/X  (sg13g2_buf_8)    0.018 pF   2.216 ns

The tree stage estimated 0.130 and 0.140 pF for the first two nets. A gate
whose registers lie in both logic bands has nets that cross an SRAM row, and
with Metal1 to Metal4 blocked over the SRAMs their vertical runs go through
the west band, the spine or the east band, up to 2.5 times the estimated
length. The balancing saw the estimate. Release 1.2's gated trees had the
same structure and ended at 0.513 ns of skew, so the new gates, whose
registers spread over both bands, and the extra levels of the compact
groups made it show.

Useful skew in the repair stage
-------------------------------

Commit 9c69f0d delays, from the second round of the repair stage, the clock
leaf of a failing setup endpoint by one ``sg13g2_buf_4`` where every path
that the leaf's sinks launch keeps 0.4 ns of setup slack, every other input
of its sinks 0.15 ns of hold slack, and its sinks stay 0.4 ns ahead of the
latest sink. Its ``make signoff`` from a clean clone repeated the cca271c
run up to the repair stage, which then went:

.. code-block:: text

    eco: score -0.840 after round 2       (cca271c: sizing only, then stopped)
    eco: 6 clock leaves capture failing paths, 5 of them delayed
    eco: score -0.221 after round 2
    eco: 4 clock leaves capture failing paths, 2 of them delayed
    eco: score -0.089 after round 3
    eco: 2 clock leaves capture failing paths, 0 of them delayed
    eco: eco_round_3 kept

Lane 5's energy registers then met setup. Lane 2's two product registers
stayed 0.054 ns short at sign-off (TNS -0.089 ns), because after one buffer
their leaves' scan inputs were left with under 0.15 ns of hold at the fast
corner, which the rule keeps. Hold stayed +0.120, +0.087 and +0.022 ns, and
power rose by 0.02 mW (79.9 and 14.0 mW).

Gated trees split by band (trial)
---------------------------------

On the cca271c placement, a trial of the tree stage hung the sinks of a gate
that lie in another band than the gate on a buffer of their own, placed in
the channel nearest to them on that band's edge, so that the estimate of the
tree stage follows the route around the SRAM row. The tree stage then saw
the crossing (latest sink 2.239 ns at round 0, against 1.929 ns before), and
after routing, with the flow's extraction at the slow corner, skew over every
sink was 0.635 ns with 2.283 ns of insertion, against 0.871 and 2.262 ns for
the cca271c tree at the same stage. The balancing had not converged in its
five rounds (1.654 to 2.129 ns, 149 balance buffers), and setup after the
tree was -0.33 ns (TNS -47.5 ns) against -0.44 ns (-6.0 ns).

Skew and setup after the 9c69f0d run
------------------------------------

Four trials ran from the cca271c placement (which a clean run repeats) at 8
threads, each stage with the scripts of the commit named.

A. The band split above with a skew target of 0.33 ns (limit 0.36 ns, eight
   rounds): the balancing stopped at 1.750 to 2.126 ns (218 balance buffers),
   because the crossing subtrees hung below two levels of group buffers, so
   the latest sinks stayed those of the crossing trees. Stopped after global
   route (setup -0.32 ns, TNS -5.48 ns).
B. The crossing buffer fed from the buffer beside the gate, whose own band's
   registers always get a group buffer (commit 25439b4): round 0 1.064 to
   1.992 ns, balanced to 1.539 to 1.903 ns with 193 balance buffers (62
   ahead of a subtree); setup after the tree -0.47 ns (TNS -16.8 ns), after
   global route -0.66 ns (TNS -9.7 ns), no overflow. The clock network's
   estimate at the tree stage (typical corner, the 9c69f0d run's activity,
   placement parasitics) was 14.60 mW against 14.18 mW for the 9c69f0d
   tree: the balance buffers went from 0.15 to 0.61 mW.
   After routing, with the flow's extraction at the slow corner, the sinks
   lay from 1.492 to 2.184 ns (skew 0.692 ns, insertion 2.184 ns). Sinks
   came out 0.038 ns later than the tree stage's estimate on average, but up
   to 0.342 ns: the 42 latest sinks hang on one leaf-level net of tap 0.4,
   ``clknet_3_5__leaf_clock_tap_0_4``, which the router took 553 um for
   155 um of spread (Metal5 west to x = 957 um and back, around crowded
   Metal4 at the mouth of the channel between lane 1's and lane 3's SRAMs).
   Of the other 174 nets that carry the clock signal type (the leaf nets
   to the registers do not, and were not measured), none routed over 1.7
   times its spread. Sized from
   ``sg13g2_buf_4`` to ``sg13g2_buf_8`` on the same parasitics, its driver
   took those sinks 0.16 ns earlier. The repair stage of 25439b4 (useful
   skew with a hold bar of 0.10 ns) went from -1.10 ns after routing to
   -0.48 and -0.26 ns in two rounds; the trial was stopped there, with lane
   2's ``mult_yq_q[1]`` to ``prod_yq_low_q[14]`` worst: 0.73 ns in the launch
   flop (``sg13g2_sdfrbpq_2``, the largest size) at 0.54 ns of slew into
   166 fF, and a capture leaf that the 0.4 ns room under the latest sink no
   longer let the useful-skew step delay once more.
C. The repair stage of 5b52133 on B's routed database: a skew repair step
   in each round (``flow/eco.tcl``, ``repair_skew``). Skew 0.526 ns after
   round 1 (sinks 1.505 to 2.031 ns), but setup stopped at -0.40 ns: after
   round 2 no failing capture leaf lay 0.4 ns under the latest sink, which
   the skew repair had brought 0.15 ns earlier.
D. The repair stage of 9a80cdf on B's routed database: C, with failing-path
   drivers over 0.5 ns of slew sized or buffered (was 0.8 ns), 0.2 ns of
   room under the latest sink for useful skew (was 0.4 ns) and five rounds.
   Skew 0.524 ns after round 1; setup -0.52 ns after round 1 and -0.19 ns
   after round 2 (lane 5's energy registers, then lane 2's product
   registers at -0.15 ns). Lane 2's product leaves, at 1.896 to 1.899 ns,
   had no setup or hold bar against a delay, but lay 0.13 ns under the
   latest sink (2.029 ns), inside the 0.2 ns room, with the window (0.524
   ns) not yet full.
E. The repair stage of aeae358 on B's routed database: D, with a delayed
   leaf bounded by the skew window over the earliest sink after one more
   buffer, in place of a room under the latest sink. Setup -0.52, -0.19,
   -0.06, -0.06 and -0.06 ns after rounds 1 to 5 (TNS -0.10 ns at round 4,
   which was kept), skew 0.534 ns (1.505 to 2.039 ns), fast hold +0.024 ns.
   The two endpoints left, lane 5's ``dump_energy_q[19]`` (-0.06 ns) and
   lane 2's ``prod_yi_high_q[13]`` (-0.04 ns), sit on leaves that the window
   then held, and sizing found nothing more in round 5. On E's round-4
   database, lane 5's leaf (at 1.889 ns, under the window's ceiling) was
   held back by the hold bar on one scan input (``dump_energy_q[17]/SCD``,
   +0.092 ns), and lane 2's leaf lay at 2.032 ns, where one more buffer
   would pass the window.
F. The repair stage of 27790f4 on E's round-4 database (useful skew called
   from its first round): a round that repairs with buffers once useful
   skew finds nothing. The resizer stopped the stage in that round on a
   net whose global route reached one of its two pins (RSZ-0074), so that
   step was replaced before any clean run reached it.
G. The repair stage of eb962a0 on E's round-4 database (useful skew called
   from its first round): useful skew ignores the hold of scan inputs, and
   the round after it finds nothing swaps pins, inside a catch. Round 1
   delayed lane 5's energy leaf once more, and setup went to -0.04 ns (TNS
   -0.04 ns); round 2 swapped pins, -0.03 ns, and was kept. The one endpoint
   left is lane 2's ``prod_yi_high_q[13]``, launched by ``coef_yi_q[6]``
   behind a 0.263 ns balance buffer ahead of tap 1.3, whose removal would
   take that tap's earliest sinks out of the window.
H. The repair stage of 166bccc on G's kept database (useful skew and the
   launch step called from its first round): where no delay buffer above a
   failing launch may go, the slowest ``sg13g2_buf_4`` stage of its tree
   goes to ``sg13g2_buf_8``. Round 1 sized ``clkbuf_leaf_20_clock_tap_1_3``
   (0.221 ns stage): -0.01 ns; round 2 sized ``clkbuf_3_3__f_clock_tap_1_3``
   (0.221 ns): setup met (WNS and TNS 0.00 ns in the flow's report), fast
   hold +0.024 ns, skew 0.534 ns. Trials B, E, G and H chain four repair
   stages; a clean run goes through one, from the routed database, and
   reaches other rounds.

Clean run of 166bccc. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on
a clean clone with an empty ``build/`` (started 13:39, stopped 15:09 by the
failure below) repeated trial B up to the routed database: 193 balance
buffers, setup -0.47 ns after the tree, -1.10 ns (TNS -36.06 ns) and skew
0.692 ns after routing. Its repair stage's first round gave -0.52 ns and
0.524 ns of skew (1.505 to 2.029 ns), as in trial E. In round 2 useful skew
delayed seven leaves, and the launch step's path search that followed
stopped OpenSTA (signal 6, an index past its vertex table). The make target
stopped there, with no final database and no sign-off. Commit 686e29f runs
the launch step only in a round that delays no capture leaf, the order in
which trial H ran it without a fault.

I. The repair stage of 686e29f on the 166bccc run's routed database (the
   routed database that a clean run of 686e29f repeats, since only the
   repair stage changed): setup -0.52, -0.19, -0.06, -0.04 ns after rounds
   1 to 4 (TNS -2.46, -0.80, -0.16, -0.04 ns); round 5 found no leaf to
   delay, kept the balance buffer above tap 1.3 (0.263 ns, its removal
   would break the window), sized ``clkbuf_leaf_20_clock_tap_1_3`` (a 0.221
   ns stage above lane 2's ``coef_yi_q[6]``) to ``sg13g2_buf_8``, and met
   setup (WNS and TNS 0.00 ns in the flow's report); round 5 was kept. Hold
   +0.120, +0.079 and +0.023 ns at the slow, typical and fast corners. The
   clock-tree script on that database with the flow's slow extraction:
   PASS, insertion 2.039 ns, skew 0.534 ns over 8,112 sinks (latest lane
   4's ``s3_energy_q[16]``, earliest lane 4's SRAM ``A_CLK``). After the
   final stage of 686e29f, ``signoff run signoff/chubut_fhbb.toml --only
   slack,power,clocks,electrical`` (its own ``--out``) on that database:
   SIGNOFF PARTIAL, the four checks passed: setup +0.004447 ns at the slow
   corner (lane 2 ``coef_yi_q[7]`` to ``prod_yi_high_q[13]``), hold +0.1196,
   +0.0792 and +0.0234 ns, power 80.372 mW with 14.488 mW in the clock
   network, and no pin over a limit, the worst transition at 1.389 ns of the
   1.39 ns limit (``place21417/A``). The project's scripts on that database
   and those parasitics: loop slack PASS (lanes 0 to 5 +0.900, +0.454,
   +0.676, +1.074, +0.241, +0.821 ns), scan shift PASS (9 of 9 chains, 8,170
   scan flops), unloaded cells PASS (none of 70,689), TopMetal2 PASS on its
   GDS. A full ``signoff run signoff/chubut_fhbb.toml -j 8`` (own
   ``--out``) on that database and its GDS: SIGNOFF FAIL, 28 passed (DRC
   1,940 s, LVS, equivalence, gate-level simulation, antenna, IR, power,
   slack, clocks, electrical, goals among them); failed: ``record`` only,
   ``excepted_endpoints`` 18,062 against the 18,080 that runs/signoff.csv
   holds from the 9c69f0d run, which a run with ``--record`` renews; N/A:
   lock, frozen, rebuilt, levels, faults. The database is a trial's (its
   repair stage ran on the clean run's routed database, outside make), so
   it is no release. Not run on it: the release bars and the views.

Clean runs of 25439b4, 5b52133, 9a80cdf, aeae358, 27790f4, eb962a0,
7531450, b3b83f6, e062283 and ce481ac were started and stopped before their
repair stage, each when a trial showed that its repair stage would miss or
stop; none of them has a figure here.

A dry run of C's first skew repair on B's routed database sized two stages
(``clkbuf_3_5__f_clock_tap_0_4``, 0.313 ns, and ``clkbuf_3_6__f_clock_tap_0_4``,
0.252 ns) and delayed one early sink (``u_dehop_mixer.mix_valid_q``); the
sinks then lay from 1.515 to 2.045 ns (0.530 ns) with the new net
unannotated. The earliest sink is then lane 4's SRAM ``A_CLK``, which the
launch rule leaves.

A clean run of the same flow, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` of 14a8e9f, repeated trial I's figures exactly
(setup +0.004447 ns, fast hold +0.0234 ns, 80.372 mW, skew 0.534 ns) and
gave SIGNOFF PASS with every own script passing. Its RTL was then
superseded by the mends of ``rtl_repairs.rst``, whose clean run is the
release.

Electrical
----------

The ten worst transitions and loads at the slow corner, from ``make
electrical-worst`` on sign-off's parasitics. Release 1.2's limits were the
Liberty's (2.507 ns), the run's are the SDC's 1.39 ns.

==============================  ==================  ==========================
Release 1.2                     Transition (ns)     cca271c run
==============================  ==================  ==========================
``place17033/A`` (reset tree)   2.428               ``place21662/A`` 1.343
``place17031/A``                2.428               ``_199049_/A`` 1.343
``ANTENNA_360/A``               2.428               ``_160398_/A`` 1.335
``ANTENNA_52/A``                2.428               ``place21663/X`` 1.333
``place17039/A``                2.427               lane 4 ``s2_margin_q[8]/SCD`` 1.328
``place17034/A``                2.427               lane 4 ``s2_energy_q[9]/Q`` 1.328
``place17027/A``                2.427               ``_160561_/B`` 1.322
``place17037/A``                2.427               ``_160418_/A`` 1.322
``place17026/A``                2.427               ``_160382_/A`` 1.321
``_203633_/Y``                  2.427               ``_160546_/B`` 1.321
==============================  ==================  ==========================

==============================================  =======  ===========================================  =======
Release 1.2, load of limit                      Share    cca271c run, load of limit                   Share
==============================================  =======  ===========================================  =======
``place17385/X``, 299 of 300 fF                 99.7%    lane 4 ``s2_energy_q[9]/Q``, 211 of 300 fF    70.3%
lane 5 ``dump_slot_q[1]/Q``                     99.4%    ``place21663/X``                              70.3%
lane 3 ``end_slot_q[2]/Q``                      96.1%    ``_160411_/Y``                                70.1%
``place18105/X``                                96.1%    ``_160372_/Y``                                69.8%
``sym_energy_q[10]/Q``                          95.3%    lane 4 ``s2_margin_q[8]/Q``                   68.4%
lane 0 ``square_cross_q[15]/Q``                 95.0%    lane 5 ``mag_q[8]/Q``                         66.6%
``place18692/X``                                94.8%    ``_160441_/Y``                                66.3%
``place19059/X``                                90.6%    ``_160421_/Y``                                66.1%
lane 3 ``end_track_q/Q``                        89.8%    lane 5 ``dump_slot_q[4]/Q``                   64.3%
``place18829/X``                                88.9%    lane 4 ``s2_energy_q[0]/Q``                   64.1%
==============================================  =======  ===========================================  =======

The reset net of release 1.2 was a repair tree that the placement's repair
built against the Liberty's 2.507 ns, and the routed repair left it because
its nets carry antenna diodes. With the SDC's limit every repair step buffers
it, and the routed repair may now size the driver of such a net. The flop
output at 299 fF was a load that global route estimated under the old
margin; the routed repair now takes every driver over 90% of its limit.

Cells and utilization
---------------------

====================================  =============  =============
Figure                                Release 1.2    cca271c run
====================================  =============  =============
logic cells, buffers and ties aside   59,505         59,422
placed cells                          72,985         72,651
cell area                             1,134,782 um2  1,128,894 um2
starting utilization                  52.59%         52.53%
registers                             8,170          8,170
clock gates                           111            120
====================================  =============  =============

The starting utilization falls by 0.06 points with the cells that went, and
is reported as it is.

Lane placement
--------------

The clock and gating changes do not move the lanes: the placement is made
before the tree, and the new gates add nine cells. Part of each lane still
spreads away from its SRAM (``images/units_release_2_0.png``, the cca271c
run's placement), as in release 1.2.

What failed on the way
----------------------

All trials ran the clock tree stage on a placement of the rolled-in RTL, or
went further where the table says.

==================================  ==========================================  ==============================
Trial                               Result                                      Outcome
==================================  ==========================================  ==============================
spine driven from the band's        round 0 1.367 to 2.170 ns, against 1.231    not adopted: the trunk to the
middle                              to 1.998 ns driven from the west end        middle adds about 0.3 ns
gates on the nearest tap with a     lane 0's sample gate on the far east tap,   replaced by feeders
free load (release 1.2's rule)      latest sink 2.57 ns, 5,408 balance buffers
                                    (the rebuild)
SRAM clocks on the leaves           lane 4's loop -0.69 ns after the tree       SRAM clocks one stage early
(9d98b93, run to global route)
gated trees without a span limit    latest sink 2.35 ns, 170 balance buffers,   compact groups
(48a77f6, run to global route)      slew 0.51 ns at lane 3's sample registers
skew target 0.30 ns                 160 balance buffers, setup after the tree   not adopted
                                    -0.46 ns against -0.44 ns
cca271c, the release run            setup -0.191 ns, skew 0.834 ns              useful skew in the repair
                                                                                stage (9c69f0d)
9c69f0d, useful skew                setup -0.054 ns on 2 endpoints              lane 2's leaves held back by
                                                                                the hold rule
post-route balancing on the         75 buffers in four rounds, skew 0.871 to    not adopted: setup -0.29 ns,
cca271c database (new nets          0.634 ns, not converged                     fast hold -0.005 ns
unannotated)
gated trees split by band           routed skew 0.635 ns against 0.871 ns       kept as the next step
==================================  ==========================================  ==============================

Not run: a trial of each fix alone to the end of the flow. The gains by part
come from the one run that has them all.
