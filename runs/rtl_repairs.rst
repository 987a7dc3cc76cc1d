Layout of the repaired RTL
==========================

Four RTL faults and one constraint fault were mended after release 2.0's
flow had been closed in trials, and the repaired design was laid out by one
clean run: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a clean clone
of 31e8cc4 with an empty ``build/``. Its flow scripts and settings are those
of 686e29f. The release candidate of the unrepaired RTL (14a8e9f, the same
flow) ran beside it as a clean run of its own, at a lower priority.

The mends, each with the bench or own test that fails without it
(``doc/verification.rst``):

* The number of evaluation hops E is fixed when ``EVAL`` is entered
  (``peak_select.eval_short_q``), so a ``HOP_LEN`` commit at the first
  evaluation boundary no longer ends the evaluation before the search is
  done. Test: ``clear_midstream``'s second case, which fired
  ``scan_done_at_decision``.
* The tracked lane's last window of a hop reaches the framer and the
  early-late gate 13 or 14 cycles after the boundary sample at the full rate,
  after the commit. The tracking state, ``CTRL.elg_enable`` and ``HOP_LEN``
  are now held for the late results for 15 cycles after every boundary
  sample (15 flops in the top level). Tests: the second cases of
  ``settings_midstream``, ``acquire_early`` and ``backpressure_truncate``.
* ``core_rst_n`` clears the cfg side's copy of the core-ready flag at once
  (``reset_combine`` in ``reg_port``), so ``reg_ack`` never rises during a
  core reset. Test: the ``resets`` run, 10 of 14 cut accesses wrong before.
* The held request fields and the read data of ``reg_port`` take no reset,
  so a cfg reset cannot tear a request that the core may serve. Test:
  ``scripts/crossing.sh``, 5 of 13 resets wrote ``CMD`` before.
* ``scan_en`` is free in the ``scan_shift`` constraints and timed there to
  every scan-enable pin against its 25% budget. It was held by case analysis
  before, and so was timed in no mode.

Flow
----

Both runs are deterministic at 8 threads: the unrepaired run repeated trial
B's tree (sinks 1.539 to 1.903 ns) and routed database (-1.10 ns, skew
0.692 ns) of ``power_recovery.rst``, and its repair stage repeated trial I.

=============================================  ==================  ==================
Figure (flow's reports)                        14a8e9f             31e8cc4
=============================================  ==================  ==================
clock tree stage, sinks after balancing        1.539 to 1.903 ns   1.535 to 1.915 ns
setup after the tree                           -0.47 ns            -0.30 ns
setup at global route, after repair            -0.66 ns            -0.23 ns
routed, before repair                          -1.10 ns, skew      -0.72 ns, skew
                                               0.692 ns            0.480 ns
repair stage                                   met in round 5,     met in round 1,
                                               skew 0.534 ns       skew 0.458 ns
                                                                   (round 2 cleared
                                                                   the rest)
fast hold after repair                         +0.023 ns           +0.024 ns
=============================================  ==================  ==================

The repaired RTL starts about 0.4 ns better after routing. Its routed skew
is 0.21 ns lower, so the repair stage had far less to do. The placement
differs with the new cells, and the gain was not traced to a single net.
The flow's lines of the 31e8cc4 run::

    eco: score -26.470 before repair
    eco: sinks from 1.541 to 2.021 ns, skew 0.480 ns
    eco: score -0.400 after round 1
    eco: sinks from 1.558 to 2.016 ns, skew 0.458 ns
    eco: score 0.000 after round 2

Sign-off
--------

Both runs gave SIGNOFF PASS (``SIGNOFF PASS chubut_fhbb: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``) and every own
script passed. The 31e8cc4 run's DRC took 3,093 s, with the other run beside
it.

=============================================  ==================  ==================
Figure (sign-off and own scripts)              14a8e9f             31e8cc4
=============================================  ==================  ==================
setup, slow corner                             +0.004 ns           +0.042 ns
hold, slow / typical / fast                    +0.120 / +0.079 /   +0.130 / +0.081 /
                                               +0.023 ns           +0.024 ns
power over the workload                        80.37 mW            80.05 mW
clock network power                            14.49 mW            14.28 mW
core_clk insertion / skew (script)             2.039 / 0.534 ns    2.016 / 0.458 ns
worst transition, slow corner                  1.389 ns            1.386 ns
clock-pin slew, typical corner                 80.0 ps             85.2 ps
port skew                                      0.231 ns            0.222 ns
static IR drop, VDD                            0.131%              0.128%
accumulate loop, worst lane                    +0.241 ns (lane 4)  +0.185 ns (lane 4)
logic cells / placed cells                     59,422 / 72,581     59,570 / 72,033
registers                                      8,170               8,186
cell area                                      1,128,277 um2       1,118,097 um2
scan chains                                    9 of 9, 8,170       9 of 9, 8,186
DRC markers                                    0                   0
=============================================  ==================  ==================

In the ``scan_shift`` mode ``scan_en`` now has +23.261 ns of setup at the
slow corner (lane 5 ``first_slot_q[7]/SCE``) and +0.455 ns of hold at the
fast corner (lane 0 ``rd_q[13]/SCE``), from sign-off's ``scan_shift``
timing of the 31e8cc4 run. Timed endpoints rose from 49,978 to 58,183 with
the scan-enable pins and the scan mux's data inputs in that mode.

The make run took 153 min on 8 threads, with the other run beside it for
most of that time. The release run, ``signoff run signoff/chubut_fhbb.toml
--release -j 8``, ran on the 31e8cc4 run's database in its clone after the
``--record`` run had renewed ``runs/signoff.csv``, and passed in 18 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chubut_fhbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC notes that the kit's extra rules are not run at a release of over
10,000 cells. The make run's sign-off ran them, with 0 markers. The
unrepaired run's database had no release run, since the repaired RTL
supersedes it.

Not run: a layout of each mend alone. The margins that stay thin are the
worst transition (1.386 ns of 1.39 ns, ``_205181_/A1``) and setup
(+0.042 ns, lane 5 ``end_stage_q[9]`` to ``mag_q[13]``).
