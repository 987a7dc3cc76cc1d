# Chubut-FHBB

Chubut-FHBB is the receiver baseband of a single-channel frequency-hopping FSK
modem for industrial telemetry, closed as one flat hard macro (`chubut_fhbb`)
on IHP SG13G2 at 144 MHz. Complex ADC samples at 36 MS/s are dehopped by an NCO
that follows a 31-stage LFSR hop sequence, correlated by six lanes against the
two FSK tones, and summed into 1,536 hop-timing hypotheses held in six 256x32
two-port SRAMs. The earliest hypothesis over the threshold starts tracking, an
early-late gate holds hop timing, and a Barker-13 framer sends packets to the
MAC over a byte-wide AXI4-Stream. A request and acknowledge port configures the
block from its own 40 MHz clock.

![routed design](runs/images/6_final.jpg)

Release 1.1 is **signed off**. `make signoff NUM_CORES=8` from a clean
checkout of commit ce8bf8c (an empty `build/`) rebuilt every stage to GDS; its
sign-off run ended with SIGNOFF PASS, every project script passed, and
`signoff run --release` on the same database gave SIGNOFF PASS (30 checks
passed). Setup, hold, slew, capacitance and antennas are met at every corner,
and so are DRC, LVS, the power grid and every function check.
`signoff/pending` is empty. Later commits add only records and documents, so
the figures below stand for them too.

The RTL is frozen at commit 02ef7ea (the RTL of this tree). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from `make signoff NUM_CORES=8` on a clean checkout of ce8bf8c
(release 1.1, `runs/release_1_1.rst`) unless the row says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| cell count | about 32,000 (ceiling 64,000 logic cells) | 59,497 logic cells after synthesis at six lanes, buffers and ties aside; 72,948 placed cells | signoff, `size`, `placement` |
| outline | 3,147,000 to 3,148,500 um2, 3:2 | 2172.96 x 1448.64 um, 3,147,837 um2 | signoff, `goals`; `make check-floorplan` |
| starting utilization | 52% | 52.59% with the tie cells | `make check-floorplan` |
| placed setup, ideal clocks, slow corner | -0.35 ns or better | -0.11 ns (TNS -0.12 ns) after placement repair | `make place` |
| setup, slow corner, with parasitics | slack >= 0 | **met**, worst +0.023 ns (`u_reg_file.thresh_active_q[3]` to lane 2 `s2_margin_q[23]`) | signoff, `slack` |
| hold, every corner | slack >= 0 | +0.143 ns slow, +0.077 ns typical, +0.022 ns fast | signoff, `slack` |
| slew and capacitance | Liberty limits | met at every corner; worst slew 2.428 ns against 2.507, worst capacitance 299 fF against 300 | signoff, `electrical` |
| antenna | ratio 200 | 0 nets over | signoff, `antenna` |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 1.898 ns / 0.513 ns over 8,106 sinks, slow corner, sign-off's parasitics | `scripts/clock_tree_check.tcl` |
| clock-pin slew, typical corner | 150 ps | 86.1 ps | signoff, `clocks` |
| accumulate loop, every lane | setup met, no exception | met in all 6 lanes, worst +0.101 ns (lane 4) | `scripts/loop_slack.tcl` |
| static IR drop per rail | 3% | 0.21% VDD, 0.09% VSS (252 feed points a rail at 150 um) | signoff, `ir` |
| power over the workload | (recorded) | 93.6 mW at the typical corner, 24.0 mW of it in the clock network | signoff, `power` |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | met; port skew 0.284 ns | signoff, `clocks` |
| sustained throughput | 100% of samples | 100% (`bench_sample_throughput_pct`) | signoff, `bench` |
| bit-exact against the model | every run | every run passes (16 of 16 items) | signoff, `bench` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff, `coverage` |
| mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20); the 5 survivors proved equivalent per unit | signoff, `mutants`; `make proofs` |
| LVS, equivalence, gate-level simulation | clean | pass | signoff |
| DRC, kit's deck with the extra rules | no marker | 0 markers | signoff, `drc` |
| scan chains | 9 chains shift | 9 of 9 pass, 8,164 scan flops | `scripts/scan_shift.sh` |
| TopMetal2 free | no shape | none | `scripts/check_topmetal2.py` |
| hand-off views | check passes | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC; 100 ports within 0.05 ns of flat timing | `make views`, `make check-views` |

## Release 1.1

Release 1.1 stands on `make signoff NUM_CORES=8` run on a clean clone of
ce8bf8c with an empty `build/`. Before the run reached its sign-off step
its clone was moved on to 066cf58, which changes only `runs/signoff.csv`
(renewed with `--record` from the first clean run, at b24d038) and
`signoff/pending` (emptied). Every stage ran once. The flow took about an
hour from synthesis to GDS on 8 threads, and sign-off about three quarters of an hour.

- Verdict: **signed off**. The sign-off run in `make signoff` gave SIGNOFF
  PASS, every project script passed (clock insertion and skew, scan shift on 9
  of 9 chains, TopMetal2, the accumulate loop in every lane, the views and
  their check), and `signoff run --release` on the same database gave SIGNOFF
  PASS.
- Changes since release 1.0, each with its run record:
  - detailed routing is a stage of its own, started from the global-route
    DEF and name-sorted guides, so that a run repeats
    (`runs/repeatability.rst`);
  - repair from global route on inserts buffers of drive 4 and up only, and
    clock balancing leaves a launch leaf early where its paths are short of
    slack (`runs/repair_buffers.rst`);
  - the repair stage removes rebuffer chains, repairs slew and capacitance,
    and buffers or sizes slow drivers on failing paths, in up to four rounds
    (`runs/repair_stage.rst`);
  - the antenna pass places a diode at the failing gate and lifts long
    Metal2 runs to Metal4 (`runs/antenna.rst`);
  - judged and not adopted: ABC's speed script (`runs/synthesis_mapping.rst`)
    and placement regions (`runs/regions.rst`).
- The first clean run, at b24d038, missed setup by 0.005 ns on one endpoint
  after two repair rounds, and passed every other check on the layout
  (`runs/release_1_1.rst`). The two runs wrote the same routed database.
- Views: `make views` and `make check-views` in the run (`doc/integration.rst`,
  whose figures come from the views of the b24d038 run).

## Open items

- No placement region holds a lane. A trial of fences for every unit kept
  99% of each lane's cells beside its SRAM but lost 0.7 ns at placement and
  1.1 ns at global route, because this OpenROAD's placer cannot run
  timing-driven with regions (`runs/regions.rst`). Part of each lane still
  spreads away from its SRAM (`runs/images/units_3_5_place_dp.png`).
- The correlator lanes keep ripple-carry adders: ABC's area script recovers
  area down to the deepest cone of the design, and its speed script was
  slower and broke the 52% starting utilization (`runs/synthesis_mapping.rst`).
- The repair stage clears the double-width rule of the clock trunk and
  spines, and its detailed routing writes them back at the default width
  (0.2 um). The clock figures above come from that final database
  (`runs/repair_stage.rst`).
- 367 synthesized cells drive nothing (bits of the RTL's kept prefix-tree
  wires that the next level does not read), and 287 dummy loads of the clock
  tree builder have no output net.
- Two clean runs repeat each other through detailed routing byte for byte
  (`runs/repeatability.rst`); the repair stage and sign-off were compared
  between runs only through their logs.
- The cell count is 1.9 times the estimate at the smallest lane count that
  the requirements accept (`runs/synthesis_eight_lanes.rst`).
- The proof of the port A survivor rests on one system assumption (no energy
  update during a search), checked by a bench replay, not proved.

## Release 1.0

Release 1.0 stood on `make signoff` of commit 26dfadc. It was not signed off:
setup missed by 0.202 ns on 4 endpoints, 10 pins on two nets were over the
slew limit, and two nets broke the antenna ratio. Its routing stage had run
in a build folder where the repair stage then ran again at later commits,
and a clean checkout of c34f953, whose flow inputs were the same, did not
repeat its figures after global route (setup -0.236 ns, one slew net, three
antenna nets, and a `record` failure). The cause was the detailed router's
dependence on the order of the database's objects (`runs/repeatability.rst`).
Its record is `runs/closure.rst`.

## Use

The tools are those installed on this machine: the `signoff` command (the
project's sign-off, which the project needs), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The model and its generator need only Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, cases current, signoff lock, design, bench, mutants and coverage, the four-state simulation, the mutant proofs, the flow through global placement, the floorplan check and `signoff --early` |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model-check` | the model's self-checks and a check that `tests/cases/` matches the generator |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make proofs` | equivalence proofs of the surviving mutants (SBY), and the bench check of their one assumption |
| `make signoff` | everything above, then the clock tree, routing, the routed-database repair, GDS, the signoff command, the project's own scripts and the hand-off views (about two hours on 8 threads) |
| `make views`, `make check-views` | the hand-off views of `doc/integration.rst` from the final database, and their check |
| `make loop-slack`, `make clock-tree-check` | the accumulate loop's setup in every lane, and core_clk insertion and skew, on sign-off's parasitics |
| `make correlation`, `make unit-picture`, `make congestion-picture` | the flow's estimate against sign-off's extraction, and the pictures in `runs/images` |

The test command is `make ci`. It ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated cases that the bench replays |
| `tb/` | the self-checking testbench |
| `formal/` | equivalence proofs of the surviving mutants |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | ORFS set-up and the team's Tcl stages |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and pictures |
