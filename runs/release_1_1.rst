Release 1.1 runs
================

Two ``make signoff NUM_CORES=8`` runs were made, each on a clean clone of
main with an empty ``build/``. The first, at b24d038, took the flow with
every fix of this round to sign-off and left one endpoint 5 ps short. The
repair stage then got up to four rounds (ce8bf8c), and the second run, at
that commit, is release 1.1. Before the second run reached its sign-off step
its clone was moved on to 066cf58, which changes only ``runs/signoff.csv``
(renewed from the first run with ``--record``) and ``signoff/pending``
(emptied). Every stage of the second run ran once, without a restart.

First run, b24d038
------------------

The flow took 61 minutes from synthesis to GDS and sign-off 43 minutes.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Release 1.0 (26dfadc)
     - b24d038
   * - placement after repair, WNS / TNS (ns)
     - -0.11 / -0.12
     - -0.11 / -0.12
   * - clock tree, WNS / TNS (ns); balance buffers
     - -0.28 / -3.19; 699
     - -0.28 / -3.66; 694, 8 launch leaves spared
   * - global route after repair, WNS / TNS (ns)
     - -0.65 / -7.48
     - -0.60 / -14.54
   * - chained rebuffer cells at global route, on failing paths
     - not counted
     - 11, 0
   * - detailed route: antenna passes and nets
     - 5 passes (28, 7, 3, 3, 2)
     - 1 pass (32 nets), then none
   * - routed and extracted, WNS / TNS (ns)
     - -0.44 / -9.97
     - -0.84 / -16.89
   * - repair rounds, WNS (ns)
     - -0.20, -0.20
     - -0.33, -0.005
   * - sign-off setup, slow corner
     - -0.202 ns, 4 endpoints
     - -0.005 ns, 1 endpoint
   * - sign-off hold, slow / typical / fast (ns)
     - +0.150 / +0.079 / +0.021
     - +0.143 / +0.077 / +0.022
   * - slew and capacitance pins over the limit
     - 10
     - 0
   * - antenna nets
     - 2
     - 0
   * - power, clock network (mW)
     - 93.6, 24.0
     - 93.6, 24.0
   * - IR drop VDD / VSS
     - 0.21% / 0.09%
     - 0.21% / 0.09%
   * - DRC markers
     - 0
     - 0

The repair stage's first round removed the 11 chained rebuffer cells, gave
three single-size drivers on failing paths a buffer (the lane 3
``sg13g2_xnor2_1`` of the clean run of c34f953 among them) and sized eleven
drivers. The second round sized the ``sg13g2_buf_1`` that placement repair
had left on the worst path, at 0.88 ns of slew. Sign-off then read:

::

   OPEN  slack        38 of 39 items passed, 170 s
         fail setup/func/slow_1p08V_125C: -0.005184 ns (at least 0),
         gen_lane[4].u_accum.peak_energy_q[22]$_DFFE_PN0P_/Q to gen_lane[4].u_accum.peak_energy_q[2]$_DFFE_PN0P_/D;
         1 of 16756 endpoints miss, by 0.005184 ns in all
   FAIL  antenna      1 of 2 items passed, 77 s
         fail pending/*: nothing fails under the pending row chubut_fhbb:antenna: remove the row
   FAIL  electrical   19 of 20 items passed, 167 s
         fail pending/*: nothing fails under the pending row chubut_fhbb:electrical: remove the row
   FAIL  record       15 of 17 items passed, 0 s
         fail excepted_endpoints: 18032, recorded as 18036 (within 0.02)
         fail setup_slack_ns: -0.005184, recorded as -0.20232 (within 0.139)
   SIGNOFF FAIL chubut_fhbb (not signed off): 26 passed; failed: antenna, electrical, record; open: slack

The project's scripts in that run all passed: core_clk insertion 1.898 ns
and skew 0.513 ns over 8,106 sinks, scan shift on 9 of 9 chains, no shape on
TopMetal2, the accumulate loop met in all six lanes (worst +0.101 ns, lane
4), and the views with their check (100 ports within 0.05 ns of flat timing
at three corners).

Antenna and slew had nothing left to fail, and the record held release 1.0's
figures. ``signoff run --record --only
size,placement,exceptions,constrained,slack,power,routing`` on the same
database wrote 13 figures to ``runs/signoff.csv``. The third repair round,
run on the first run's repaired database in a scratch folder
(``exp/eco3``, 4 threads), resized one cell and met setup (WNS 0.00 ns, no
slew, capacitance or antenna miss, hold +0.143 ns slow and +0.022 ns fast;
the typical corner was not loaded in that scratch run).

Second run, ce8bf8c (release 1.1)
---------------------------------

The second run repeated the first one's stages up to the repair stage (its
routed database writes the same DEF), and the repair stage then ran three
rounds: WNS -0.33, -0.005 and 0.00 ns by its own extraction, with hold
+0.143, +0.077 and +0.022 ns at the slow, typical and fast corners, and no
slew, capacitance or antenna miss. The third round resized one cell.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - b24d038
     - ce8bf8c
   * - setup, slow corner (ns)
     - -0.005 (1 endpoint)
     - +0.023
   * - hold, slow / typical / fast (ns)
     - +0.143 / +0.077 / +0.022
     - +0.143 / +0.077 / +0.022
   * - worst slew and capacitance, slow corner
     - within limits
     - 2.428 ns (limit 2.507), 299 fF (limit 300)
   * - antenna nets
     - 0
     - 0
   * - power, clock network (mW)
     - 93.6, 24.0
     - 93.6, 24.0
   * - IR drop VDD / VSS
     - 0.21% / 0.09%
     - 0.21% / 0.09%
   * - cell area (um2), placed cells
     - 1,134,074, 72,948
     - 1,134,076, 72,948

``signoff run --release`` on the run's database, with its own output folder
and 7 jobs, started when the GDS was written and ran beside the sign-off
step of ``make signoff``:

::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 964 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chubut_fhbb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off step of ``make signoff`` ran the kit's extra DRC rules too
(2,601 s) and ended:

::

   PASS  drc          3 of 3 items passed, 2601 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chubut_fhbb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts in the same ``make signoff`` passed with the first
run's figures: core_clk insertion 1.898 ns and skew 0.513 ns over 8,106
sinks, scan shift on 9 of 9 chains (8,164 scan flops), no shape on
TopMetal2, and the accumulate loop met in all six lanes, worst +0.101 ns in
lane 4. ``make views`` built the views from the run's final database, and
``make check-views`` passed on them (100 ports at three corners within
0.05 ns of flat timing through the views). ``make signoff`` exited 0.
