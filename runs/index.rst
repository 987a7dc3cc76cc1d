Runs
====

Every run that decided something, in order. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty; placement runs
use ideal clocks and placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, eight lanes
     - 0de9e89 (RTL with ``NUM_LANES`` 8)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,492,153 with SRAMs and unremoved buffers
     - ``synthesis_eight_lanes.rst``
   * - trial placement, six lanes
     - 14e2cd9
     - detailed placement
     - -3.58
     - -236.6
     - -0.44
     - not routed
     - not run
     - 1,579,250 (64,396 cells with SRAMs)
     - ``placement_six_lanes.rst``
   * - decision, gate and integrators retimed
     - 187d044
     - detailed placement
     - -2.47
     - -61.7
     - -0.46
     - not routed
     - not run
     - 1,613,047 (65,474 cells with SRAMs)
     - ``placement_retimed.rst``
   * - carry-save lane sum, per-lane clear start
     - 02ef7ea
     - detailed placement
     - -2.28
     - -70.7
     - -0.44
     - not routed
     - not run
     - 1,619,350 (66,679 cells with SRAMs)
     - ``placement_retimed.rst``
   * - timing repair at placement, tie cell per load
     - 233b956
     - detailed placement
     - 0.00
     - 0.00
     - -0.42
     - not routed
     - not run
     - 1,634,959 (68,763 cells with SRAMs)
     - ``placement_repaired.rst``
   * - SRAM rows 1 and 2 apart
     - a61cb77
     - detailed placement
     - -0.03
     - -0.04
     - -0.44
     - not routed
     - not run
     - 1,630,922 (68,299 cells with SRAMs)
     - ``placement_repaired.rst``
   * - first full pass (placement of 14e2cd9)
     - d78f05f
     - final, GDS
     - -2.28
     - -266.5
     - -0.01
     - 0
     - 0 router markers; KLayout DRC not finished
     - 1,639,624
     - ``first_full_pass.rst``
   * - second full pass, rows apart, routing repair
     - a06ffdf
     - sign-off
     - -1.39
     - -8.41
     - -0.086
     - 0
     - 0 (KLayout, main and extra rules)
     - 1,139,405 cells without SRAMs (73,540 cells)
     - ``second_full_pass.rst``
   * - third full pass, scan_mode free, scaled capacitance, slew moves
     - 8a37271
     - sign-off
     - -0.515
     - -2.03
     - -0.0245
     - 0
     - 0 (KLayout, main and extra rules)
     - 1,173,933 cells without SRAMs (75,994 cells)
     - ``second_full_pass.rst``
   * - fixed outline, placement
     - 7a370fe
     - detailed placement
     - -0.11
     - -0.12
     - -0.39
     - not routed
     - not run
     - 1,639,733 with SRAMs
     - ``closure.rst``
   * - route B: gated subtrees of fanout 8, layer RC fitted to sign-off
     - 4181dd8 (route stage before the antenna change)
     - routing, extracted as sign-off
     - -0.50
     - -13.26
     - -0.0084
     - 0
     - 0 router markers
     -
     - ``closure.rst``
   * - release run, routed-database repair by sizing
     - 26dfadc, clean checkout
     - sign-off
     - -0.202
     - -0.718
     - +0.0213
     - 0
     - 0 (KLayout, main and extra rules)
     - 1,133,534 cells without SRAMs (73,079 cells)
     - ``closure.rst``
   * - replay of the routing stage from the release's clock-tree database
     - c34f953
     - detailed route, two antenna passes
     - -0.65
     - -7.48
     -
     - 0
     - 14,529 first-pass router markers against 14,459
     -
     - ``repeatability.rst``
   * - detailed routing from DEF and sorted guides, twice (drtA, drtB)
     - 66bbefd
     - detailed route, two antenna passes
     -
     -
     -
     - 0
     - equal in both runs
     -
     - ``repeatability.rst``
   * - ABC speed script (``ABC_AREA = 0``)
     - c34f953
     - detailed placement
     - -0.59
     - -11.57
     - -0.44
     - not routed
     - not run
     - 1,699,131 with SRAMs
     - ``synthesis_mapping.rst``
   * - repair buffers of drive 4 and up at every stage
     - d99c0fc
     - clock tree
     - -0.56
     - -7.26
     -
     - not routed
     - not run
     -
     - ``repair_buffers.rst``
   * - repair buffers of drive 4 and up from global route on
     - 8a69344 (working tree), release 1.0 clock-tree database
     - global route
     - -0.36
     - -7.20
     -
     - 0
     - not run
     -
     - ``repair_buffers.rst``
   * - launch leaves spared in clock balancing
     - f304fe9, release 1.0 placement
     - clock tree
     - -0.28
     - -3.30
     - +0.04
     - not routed
     - not run
     -
     - ``repair_buffers.rst``
   * - placement regions, final trial
     - fb59a78 with the trial's changes
     - global route
     - -1.61
     - -195.30
     - -0.13
     - 0
     - not run
     -
     - ``regions.rst``
   * - repair stage with chain removal and the slew step, release 1.0 routed database
     - fb59a78 with the stage's changes
     - repair stage, extracted as sign-off
     - -0.20
     - -0.20
     - +0.0211
     - 0
     - 0 router markers
     - 1,710,408 with SRAMs
     - ``repair_stage.rst``
   * - antenna pass at the failing gate, replay from the release's global-route database
     - fb59a78 with the pass's changes
     - detailed route, two antenna passes
     -
     -
     -
     - 0
     - 0 router markers, 0 antenna nets in sign-off's check
     -
     - ``antenna.rst``
   * - release 1.1 flow, first clean run
     - b24d038, clean checkout
     - sign-off
     - -0.005
     - -0.005
     - +0.0216
     - 0
     - 0 (KLayout, main and extra rules)
     - 1,134,074 cells without SRAMs (72,948 cells)
     - ``release_1_1.rst``
   * - release 1.1
     - ce8bf8c, clean checkout (records of 066cf58)
     - sign-off, ``--release``
     - +0.023
     - 0.00
     - +0.0216
     - 0
     - 0
     - 1,134,076 cells without SRAMs (72,948 cells)
     - ``release_1_1.rst``
   * - ECO trial 1, flag cells at ``hit_q``
     - e4b0129's stage, earlier form, on release 1.1
     - ECO routed and extracted
     - -0.384
     - -3.88
     - +0.0206
     - 0
     - 0 router markers
     - 
     - ``eco_1.rst``
   * - ECO trial 3, off-loop splice
     - e4b0129's stage, earlier form, on release 1.1
     - sign-off ``frozen``, ``equiv`` (equiv failed)
     - +0.024
     - 0.00
     - +0.0105
     - 0
     - 0 router markers
     - 
     - ``eco_1.rst``
   * - ECO trial 5, the committed stage
     - e4b0129 on release 1.1 (the ce8bf8c run)
     - sign-off of ``chubut_fhbb-eco1``, PASS, ``--record``
     - +0.010
     - 0.00
     - +0.0079
     - 0
     - 0
     - 1,134,782 cells without SRAMs (72,985 cells)
     - ``eco_1.rst``
   * - release 1.2
     - e4b0129, clean checkout (records of 141d114)
     - sign-off of both levels, ``--release`` on the ECO database
     - +0.010
     - 0.00
     - +0.0079
     - 0
     - 0
     - 1,134,782 cells without SRAMs (72,985 cells)
     - ``eco_1.rst``
   * - release 2.0 baseline: rolled-in RTL at release 1.2's flow settings
     - a8e1c31
     - global route (then the repair stage; see the record)
     - -1.69 (after the tree -1.15)
     - -86.2
     - +0.04
     - 
     - 
     - 1,786,121 design area at the tree stage (5,408 balance buffers)
     - ``power_baseline.rst``
   * - clock tree trials on the baseline placement (middle spine, feeders,
       sizing, subtree balancing)
     - 9d98b93's tree, earlier forms
     - clock tree
     - 
     - 
     - 
     - not routed
     - not run
     - clock estimate 24.3 to 14.8 mW
     - ``power_recovery.rst``
   * - release 2.0, first candidate without the new gates
     - 9d98b93
     - global route, stopped
     - -0.49
     - -15.4
     - +0.05
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - release 2.0, second candidate with the new gates
     - 48a77f6
     - clock tree, stopped
     - -0.51
     - -60.4
     - +0.04
     - not routed
     - not run
     - 
     - ``power_recovery.rst``
   * - skew target 0.30 ns on the cca271c placement
     - cca271c with three settings changed
     - clock tree
     - -0.46
     - -5.9
     - +0.05
     - not routed
     - not run
     - 160 balance buffers
     - ``power_recovery.rst``
   * - release 2.0, first full run
     - cca271c, clean checkout
     - sign-off (FAIL on setup), own scripts (clock tree FAIL), views
     - -0.191
     - -0.840
     - +0.022
     - 0
     - 0
     - 1,128,894 (72,651 cells)
     - ``power_recovery.rst``
   * - post-route balancing on the cca271c database
     - cca271c's repair stage database, trial script
     - routed, unannotated new nets
     - -0.29
     - -1.43
     - -0.005
     - 
     - 
     - 75 delay buffers
     - ``power_recovery.rst``
   * - gated trees split by band, on the cca271c placement
     - cca271c with a trial tree script
     - detailed route (skew 0.635 ns)
     - -0.49 at global route
     - -8.0
     - 
     - 0
     - not run
     - 149 balance buffers
     - ``power_recovery.rst``
   * - release 2.0 release run
     - 9c69f0d, clean checkout
     - sign-off (FAIL on setup), own scripts (clock tree FAIL), views
     - -0.054
     - -0.089
     - +0.022
     - 0
     - 0
     - 1,128,963 (72,656 cells)
     - ``power_recovery.rst``
   * - trial A: band split, skew target 0.33 ns
     - 25439b4's placement (cca271c's), trial tree script
     - global route
     - -0.32
     - -5.5
     - +0.05
     - 0
     - not run
     - 218 balance buffers
     - ``power_recovery.rst``
   * - trial B: crossing buffer on the gate's buffer
     - 25439b4, stages from the placement
     - repair stage round 2 (routed skew 0.692 ns before repair)
     - -0.26
     - -0.94
     - +0.021
     - 0
     - not run
     - 193 balance buffers
     - ``power_recovery.rst``
   * - trial C: skew repair in the repair stage
     - 5b52133's repair stage on B's routed database
     - repair stage (skew 0.526 ns)
     - -0.40
     - -2.22
     - +0.021
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - trial D: C with slow drivers over 0.5 ns and 0.2 ns of room
     - 9a80cdf's repair stage on B's routed database
     - repair stage (skew 0.524 ns)
     - -0.15
     - -0.58
     - +0.022
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - trial E: useful skew bounded by the skew window
     - aeae358's repair stage on B's routed database
     - repair stage (skew 0.534 ns)
     - -0.06
     - -0.10
     - +0.024
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - trial G: scan inputs free of the hold bar, pin swaps
     - eb962a0's repair stage on E's round-4 database
     - repair stage (skew 0.534 ns)
     - -0.03
     - -0.03
     - +0.024
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - trial H: launch tree sized up
     - 166bccc's repair stage on G's database
     - repair stage (skew 0.534 ns)
     - 0.00
     - 0.00
     - +0.024
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - clean run of 166bccc
     - 166bccc, clean checkout
     - repair stage round 2: stopped (OpenSTA signal 6 in the launch step)
     - -0.52 after round 1
     - -2.46
     - +0.022
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - trial I: the current repair stage on the clean run's routed database
     - 686e29f's repair stage on 166bccc's routed database
     - repair stage, 5 rounds (clock-tree script PASS, skew 0.534 ns)
     - 0.00
     - 0.00
     - +0.023
     - 0
     - not run
     - 
     - ``power_recovery.rst``
   * - release candidate before the RTL mends
     - 14a8e9f, clean checkout
     - sign-off (PASS), own scripts (PASS), views; no release run
     - +0.004
     - 0.00
     - +0.023
     - 0
     - 0
     - 1,128,277 (72,581 cells)
     - ``rtl_repairs.rst``
   * - release 2.0 release run, repaired RTL
     - 31e8cc4, clean checkout
     - sign-off (PASS), own scripts (PASS), views, release run
     - +0.042
     - 0.00
     - +0.024
     - 0
     - 0
     - 1,118,097 (72,033 cells)
     - ``rtl_repairs.rst``
   * - release 2.0 database rebuilt, strict GDS antenna check
     - 3bd358d, clean checkout, ``make final``
     - GDS (same database checksum as 31e8cc4's); antenna check FAIL, one net at 232.6
     - 
     - 
     - 
     - 0
     - not run
     - 
     - ``macro_antennas.rst``
   * - diodes at every SRAM pin
     - d3d586c, clean checkout
     - sign-off (FAIL, capacitance of one SRAM output), own scripts (PASS), views
     - +0.044
     - 0.00
     - +0.024
     - 0
     - 0
     - 1,130,007 (74,234 cells)
     - ``macro_antennas.rst``
   * - release 2.1 release run
     - 333b70d, clean checkout
     - sign-off (PASS), own scripts (PASS), views, release run
     - +0.044
     - 0.00
     - +0.024
     - 0
     - 0
     - 1,130,046 (74,238 cells)
     - ``macro_antennas.rst``
