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
whole flow to GDS are in place. The first routed database was built from the
placement before the RTL was retimed; its sign-off misses are listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named, at the commit in the last column; `runs/`
holds the records.

| Target (the specification's) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| cell count | about 32,000 (ceiling 64,000) | 55,726 logic cells after synthesis at six lanes (66,679 placed, with buffers) | flow synthesis, `make place` | 14e2cd9, 02ef7ea |
| starting utilization | 52%, 3:2 die | 52.17%, 2136.96 x 1424.64 um die | `make check-floorplan` | 14e2cd9 |
| setup at the slow corner | slack >= 0 | -2.28 ns placed (TNS -70.7 ns), ideal clocks, before timing repair | `make place` | 02ef7ea |
| setup and hold, both corners, with parasitics | slack >= 0 | setup -2.47 ns, hold -0.0096 ns (fast), on the pre-retiming placement | signoff, first full pass | d78f05f |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 1.670 ns / 0.467 ns over 7,601 sinks | `scripts/clock_tree_check.tcl`, first full pass | d78f05f |
| static IR drop per rail | 3% | 0.12% VDD, 0.11% VSS | signoff, first full pass | d78f05f |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | held in the SDC; `--early` passes | signoff `--early` | 14e2cd9 |
| sustained throughput | 100% of samples | 100% (`bench_sample_throughput_pct`) | signoff `--only bench` | 02ef7ea |
| bit-exact against the model | every run | 12 of 12 runs pass | signoff `--only bench` | 02ef7ea |
| coverage | 90% lines and branches | passes | signoff `--only coverage` | 02ef7ea |
| mutants | 85% all, 70% control | 90% (27 of 30), 80% (16 of 20) | signoff `--only mutants` | 02ef7ea |
| DRC, LVS, antenna | clean | LVS passes; router DRC clean; KLayout DRC not finished; 3 antenna nets | signoff, first full pass | d78f05f |
| TopMetal2 free | no shape | none | `scripts/check_topmetal2.py` | d78f05f |

## Open items

- Placed timing misses by up to 2.28 ns (the aim at placement is -0.35 ns).
  After retiming the logic depth, the misses are long wires driven by small
  gates: lanes and shared settings spread over the die (see
  `runs/placement_retimed.rst`).
- The routed database predates the retimed RTL and the scan-stitch fix; the
  tie cell that drives 1,122 SRAM inputs and `scan_out[0]` breaks slew,
  structure, equivalence and scan chain 0 there. All misses of that run are in
  `signoff/pending` (`runs/first_full_pass.rst`).
- The cell count is 1.7 times the estimate at the smallest lane count that
  the requirements accept (see `runs/synthesis_eight_lanes.rst`).
- Surviving mutants are listed in `doc/verification.rst`.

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
| `make signoff` | clock tree, routing, GDS, the signoff command and the project's own scripts (hours) |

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
