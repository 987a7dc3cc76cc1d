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

The design is **not signed off**. `make signoff` from a clean checkout of
commit 26dfadc (an empty `build/`) rebuilt every stage to GDS, and its
sign-off run ended with SIGNOFF OPEN (27 checks passed; antenna, slack and
electrical open), and the project's scripts all passed: setup misses by 0.202 ns on 4 endpoints at the slow corner,
10 pins on two nets are over the slew limit, and two nets break the antenna
ratio. Hold passes at every corner, and so do DRC, LVS, the power grid and
every function check. Each miss stands in `signoff/pending` with its figure,
its cause and the attempts made. Later commits add only records and
documents, so the figures below stand for them too.

The RTL is frozen at commit 02ef7ea (the RTL of this tree). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from `make signoff` on a clean checkout of 26dfadc unless the
row says otherwise; `runs/closure.rst` is the record of that run and of the
fixes that led to it.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| cell count | about 32,000 (ceiling 64,000 logic cells) | 59,497 logic cells after synthesis at six lanes, buffers and ties aside; 73,079 placed cells | signoff, `size`, `placement` |
| outline | 3,147,000 to 3,148,500 um2, 3:2 | 2172.96 x 1448.64 um, 3,147,837 um2 | signoff, `goals`; `make check-floorplan` |
| starting utilization | 52% | 52.59% with the tie cells | `make check-floorplan` |
| placed setup, ideal clocks, slow corner | -0.35 ns or better | -0.11 ns (TNS -0.12 ns) after placement repair | `make place` |
| setup, slow corner, with parasitics | slack >= 0 | **-0.202 ns** on 4 of 16,756 endpoints (TNS -0.718 ns) | signoff, `slack` |
| hold, every corner | slack >= 0 | +0.150 ns slow, +0.079 ns typical, +0.021 ns fast | signoff, `slack` |
| slew and capacitance | Liberty limits | **10 pins over the slew limit** on 2 nets (worst 2.817 ns against 2.507); capacitance met | signoff, `electrical` |
| antenna | ratio 200 | **2 nets over**: 261 on Metal2, 328 on Metal4 | signoff, `antenna` |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 1.917 ns / 0.511 ns over 8,106 sinks, slow corner, sign-off's parasitics | `scripts/clock_tree_check.tcl` |
| clock-pin slew, typical corner | 150 ps | 96.0 ps | signoff, `clocks` |
| accumulate loop, every lane | setup met, no exception | met in all 6 lanes, worst +0.046 ns (lane 4) | `scripts/loop_slack.tcl` |
| static IR drop per rail | 3% | 0.21% (252 feed points a rail at 150 um) | signoff, `ir` |
| power over the workload | (recorded) | 93.6 mW at the typical corner, 24.0 mW of it in the clock network | signoff, `power` |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | met; port skew 0.288 ns | signoff, `clocks` |
| sustained throughput | 100% of samples | 100% (`bench_sample_throughput_pct`) | signoff, `bench` |
| bit-exact against the model | every run | 12 of 12 runs pass | signoff, `bench` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff, `coverage` |
| mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20); the 5 survivors proved equivalent per unit | signoff, `mutants`; `make proofs` |
| LVS, equivalence, gate-level simulation | clean | pass | signoff |
| DRC, kit's deck with the extra rules | no marker | 0 markers | signoff, `drc` |
| scan chains | 9 chains shift | 9 of 9 pass, 8,164 scan flops | `scripts/scan_shift.sh` |
| TopMetal2 free | no shape | none | `scripts/check_topmetal2.py` |
| hand-off views | check passes | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC; 100 ports within 0.05 ns of flat timing | `make views`, `make check-views` |

## Open items

- Setup misses by 0.202 ns on 4 endpoints. The worst path runs through a
  chain of 29 `rebuffer` cells (`sg13g2_buf_1`, about 3.2 ns) that the routing
  stage's timing repair strung on it. The chains are kept at global route,
  because removing them there stopped the router (GRT-0703), and the
  routed-database repair sizes cells but does not yet remove chains.
- Ten pins on two nets are over the slew limit. The routed-database repair
  leaves out `repair_design`, because that command split the diode-loaded nets
  of the reset tree and broke 1,231 endpoints; slew is left to the routing
  stage's repair.
- Two nets break the antenna ratio after the routing stage's five passes and
  three passes in each round of the routed-database repair.
- `signoff run --release` on the same database gave SIGNOFF FAIL: antenna,
  slack and electrical as above, and `record`, whose figures were recorded at
  8a37271 and have moved since (the record is renewed in `runs/signoff.csv`).
- The placement of each lane's correlator logic spreads over its band:
  33 to 64% of a lane's cells lie nearer another lane's SRAM, while each
  accumulate unit stays within about 100 um of its own
  (`runs/images/units_3_5_place_dp.png`). No region or guide was tried.
- The cell count is 1.9 times the estimate at the smallest lane count that
  the requirements accept (`runs/synthesis_eight_lanes.rst`).
- The proof of the port A survivor rests on one system assumption (no energy
  update during a search), checked by a bench replay, not proved.

## Release 1.0

Release 1.0 stands on `make signoff NUM_CORES=8` run on a clean checkout of
commit 26dfadc with an empty `build/`. The flow's inputs are unchanged in the
commits after it, which add records, figures and documents.

- Verdict: **not signed off**. The sign-off run in `make signoff` gave
  SIGNOFF OPEN (27 checks passed; antenna, slack and electrical open on their
  `signoff/pending` rows), and `signoff run --release` on the same database
  gave SIGNOFF FAIL with the same three and `record`, whose figures were then
  renewed in `runs/signoff.csv`. Every project script passed.
- Views, built by `make views` from that run's final database and checked by
  `make check-views` (`doc/integration.rst`): GDS, abstract LEF, Liberty at
  the slow, typical and fast corners, the netlist and a copy with supply
  pins, SPEF for each sign-off corner, and integration SDC for `func` and
  `scan_shift`. They are built under `build/views/` and not committed.
- Open, with reasons in `signoff/pending` and `runs/closure.rst`: setup
  -0.202 ns on 4 endpoints (a rebuffer chain from the routing stage's repair),
  10 slew pins on two nets, and two antenna nets.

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
| `make signoff` | everything above, then the clock tree, routing, the routed-database repair, GDS, the signoff command, the project's own scripts and the hand-off views (about three and a half hours on 8 threads) |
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
