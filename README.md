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

The design is **not signed off**. The RTL, bench, model, constraints and the
whole flow to GDS are in place, and `make signoff` rebuilds every result from
a clean checkout. The last full run, at commit 8a37271, misses setup by
0.515 ns at the slow corner and leaves small hold, slew, capacitance and
antenna misses; every miss stands in `signoff/pending`.

The RTL is frozen at commit 02ef7ea (the RTL of this tree). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from the runs named, at the commit in the last column; `runs/`
holds the records.

| Target (the specification's) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| cell count | about 32,000 (ceiling 64,000 logic cells) | 59,497 logic cells after synthesis at six lanes, buffers and ties aside | signoff, `size` | 8a37271 |
| starting utilization | 52%, 3:2 die | 52.59% with the tie cells, 2172.96 x 1448.64 um die | `make check-floorplan` | a61cb77 |
| placed setup, ideal clocks, slow corner | -0.35 ns or better | -0.03 ns (TNS -0.04 ns) after placement repair | `make place` | a61cb77 |
| setup, slow corner, with parasitics | slack >= 0 | -0.515 ns on 17 endpoints (TNS -2.03 ns) | signoff, `slack` | 8a37271 |
| hold, every corner | slack >= 0 | -0.0245 ns (fast, 3 SRAM inputs), -0.0049 ns (typical, 1 pin) | signoff, `slack` | 8a37271 |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 2.180 ns / 0.610 ns over 8,106 sinks (skew misses by 0.010 ns) | `scripts/clock_tree_check.tcl` | 8a37271 |
| clock-pin slew, typical corner | 150 ps | 87.9 ps | signoff, `clocks` | 8a37271 |
| static IR drop per rail | 3% | 0.22% (252 feed points a rail at 150 um) | signoff, `ir` | 8a37271 |
| power over the workload | (recorded) | 101.8 mW at the typical corner | signoff, `power` | 8a37271 |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | met; clock arrival at the port registers within limits | signoff, `clocks` | 8a37271 |
| sustained throughput | 100% of samples | 100% (`bench_sample_throughput_pct`) | signoff, `bench` | 8a37271 |
| bit-exact against the model | every run | 12 of 12 runs pass | signoff, `bench` | 8a37271 |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff, `coverage` | 8a37271 |
| mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20) | signoff, `mutants` | 8a37271 |
| LVS, equivalence, gate-level simulation | clean | pass | signoff | 8a37271 |
| DRC, kit's deck with the extra rules | no marker | 0 markers | signoff, `drc` | 8a37271 |
| antenna | ratio 200 | 6 Metal2 nets at 252 to 256 | signoff, `antenna` | 8a37271 |
| scan chains | 9 chains shift | 9 of 9 pass, 8,164 scan flops | `scripts/scan_shift.sh` | 8a37271 |
| TopMetal2 free | no shape | none | `scripts/check_topmetal2.py` | 8a37271 |

## Open items

- Setup misses by 0.515 ns on 17 endpoints, and hold by up to 0.0245 ns on
  three SRAM data pins at the fast corner (`runs/second_full_pass.rst`).
- Eleven pins over the slew limit and five over the capacitance limit remain
  after the routing stage's repair.
- Six Metal2 nets break the antenna ratio after diode repair.
- The project's clock tree check misses skew by 0.010 ns (0.610 ns against
  0.6); sign-off's own clock checks pass.
- There is no repair stage on the routed database yet. The script tried for
  it stopped with RSZ-0074 inside the router's incremental mode and crashed
  outside it, so it was withdrawn.
- No congestion picture is committed: the routing-congestion heat map did not
  render in the headless session. The global router's usage per layer is in
  the run record, and there was no overflow.
- The cell count is 1.9 times the estimate at the smallest lane count that
  the requirements accept (`runs/synthesis_eight_lanes.rst`).
- Five surviving mutants are argued equivalent or unobservable in
  `doc/verification.rst`. No formal proof was run for them.

## Use

The tools are those installed on this machine: the `signoff` command (the
project's sign-off, which the project needs), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. The model and its generator need only Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, cases current, signoff lock, design, bench, mutants and coverage, the four-state simulation, the flow through global placement, the floorplan check and `signoff --early` |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model-check` | the model's self-checks and a check that `tests/cases/` matches the generator |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make signoff` | everything above, then the clock tree, routing, GDS, the signoff command and the project's own scripts (about two hours on 8 threads) |

The test command is `make ci`. It ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated cases that the bench replays |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | ORFS set-up and the team's Tcl stages |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and pictures |
