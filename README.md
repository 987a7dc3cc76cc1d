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

Release 1.2 adds the saturation flag `STATUS[7]` to release 1.1 as a
functional ECO on release 1.1's routed database. Release 1.2 is **signed
off**. `make signoff NUM_CORES=8` from a clean checkout of commit e4b0129
(an empty `build/`) rebuilt release 1.1 to GDS, applied the ECO, and gave
SIGNOFF PASS for both `chubut_fhbb` (30 checks) and `chubut_fhbb-eco1` (31
checks); every project script passed on both databases, and the views and
their check passed. Before the run reached its sign-off step its clone was
moved on to 141d114, which adds only the ECO's rows of `runs/signoff.csv`
and `doc/verification.rst`. `signoff run --release` on the ECO database gave
SIGNOFF PASS (31 checks), and `make signoff` exited 0 after 3 h 30 min.

Release 1.1 is unchanged and signed off; `make` rebuilds it, and `make
signoff` signs it off again before the ECO starts from it. The RTL of
release 1.1 is frozen at commit 02ef7ea; the release 1.2 change is the patch
in `eco/`, which `make` applies to a copy in `build/eco1/src`.

## Targets and results

Figures come from that run (`runs/eco_1.rst`): sign-off of
`chubut_fhbb-eco1` and the project's scripts on its ECO database, whose
file is byte for byte that of the trial run that `runs/eco_1.rst` also
reports.

| Target (the specification's) | Limit | Release 1.2 | Run |
|---|---|---|---|
| cell count | about 32,000 (ceiling 64,000 logic cells) | 59,505 logic cells, buffers and ties aside; 72,985 placed cells | signoff, `size`, `placement` |
| outline | 3,147,000 to 3,148,500 um2, 3:2 | 2172.96 x 1448.64 um, 3,147,837 um2, frozen | signoff, `goals`, `frozen` |
| starting utilization | 52% | 52.59% with the tie cells (release 1.1's floorplan) | `make check-floorplan` |
| setup, slow corner, with parasitics | slack >= 0 | **met**, worst +0.010 ns (`u_peak_select.tracked_q[0]` to lane 1 `end_slot_q[7]`) | signoff, `slack` |
| hold, every corner | slack >= 0 | +0.139 ns slow, +0.051 ns typical, +0.008 ns fast | signoff, `slack` |
| slew and capacitance | Liberty limits | met at every corner; worst slew 2.428 ns against 2.507 and capacitance 299 fF against 300, both on nets of release 1.1 that the ECO leaves as they were; the ECO's 115 new and rerouted nets at most 63% of a limit | signoff, `electrical`; `runs/eco_1.rst` |
| antenna | ratio 200 | 0 nets over | signoff, `antenna` |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 1.898 ns / 0.513 ns over 8,112 sinks, slow corner, sign-off's parasitics | `scripts/clock_tree_check.tcl` |
| clock-pin slew, typical corner | 150 ps | 86.2 ps | signoff, `clocks` |
| accumulate loop, every lane | setup met, no exception | met in all 6 lanes, worst +0.057 ns (lane 4); the flags +1.283 ns or more | `scripts/loop_slack.tcl` |
| static IR drop per rail | 3% | 0.21% VDD, 0.09% VSS (252 feed points a rail at 150 um) | signoff, `ir` |
| power over the workload | (recorded) | 93.7 mW at the typical corner, 24.0 mW of it in the clock network | signoff, `power` |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | met; port skew 0.284 ns | signoff, `clocks` |
| sustained throughput | 100% of samples | 100% (`bench_sample_throughput_pct`) | signoff, `bench` |
| bit-exact against the model | every run | every run passes (16 of 16 items), on the patched RTL, the patched synthesis and the ECO netlist | signoff, `bench`, `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff, `coverage` |
| mutants | 85% all, 70% control | 90% (27 of 30), 90% (18 of 20); 7 of 7 mutants of the flag caught | signoff, `mutants`; `make eco1-flag-mutants` |
| equivalence, LVS, gate-level simulation | clean | pass, equivalence against the patched synthesis | signoff |
| frozen release 1.1 | ports, pins, pin order, outline, placement, clock tree | unchanged, but the 6 flags and 1 leaf buffer listed under `except`; 0 cells moved, removed or resized | signoff, `frozen` |
| ECO size | at most 40 cells added, 150 nets rerouted | 31 cells, 115 nets | signoff, `goals` |
| DRC, kit's deck with the extra rules | no marker | 0 markers | signoff, `drc` |
| scan chains | 9 chains shift | 9 of 9 pass, 8,170 scan flops (chains 0, 3 and 4 two longer) | `scripts/scan_shift.sh` |
| TopMetal2 free | no shape | none, 0 TM2.bR errors | `scripts/check_topmetal2.py` |
| hand-off views | check passes | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC from the ECO database; 100 ports within 0.05 ns of flat timing | `make views`, `make check-views` |

## Release 1.2

Release 1.2 is release 1.1 with one more status bit. An accumulator word
clips at 0xFFFFFF, and clipped words can no longer be told apart, so
`STATUS[7]` (`saturated`) now tells the host that a lane has clipped since the
last clear sweep or core reset (`doc/interface.rst`, `doc/specification.rst`).

- The change is made as the requirements ask for a late change. The RTL,
  model, case generator, regenerated `saturation` case and bench change is
  `eco/saturation_flag.patch`; the patched bench configuration is
  `eco/design.json`. The patched copy is synthesized with the release's
  settings, and that netlist is the reference for equivalence.
- The ECO stage (`eco/saturation_flag.tcl`) is a hand-written edit of
  release 1.1's routed database: per lane a scan flop on the adder's
  saturate term, cleared with `hit_q`, and a buffer, and the `STATUS` decode
  ANDed with the ORed flags into read data bit 7. It adds 31 cells, moves,
  removes or resizes none, and routes, repairs and extracts in the stage
  (`runs/eco_1.rst`).
- Sign-off of the ECO is `signoff/chubut_fhbb_eco1.toml`, with the same
  locked limits, a `[frozen]` table on release 1.1's database and its own
  goals. Both configurations share `signoff/chubut_fhbb.common.toml`.
- The hand-off views come from the ECO database (`doc/integration.rst`).
- The release run repeated earlier runs exactly: its rebuild of release 1.1
  wrote the final DEF of the ce8bf8c run byte for byte, with the same
  sign-off figures, and its ECO stage wrote the trial's database byte for
  byte. The GDS files differ in their time stamps alone.
- The record of every sign-off figure, `runs/signoff.csv`, holds both
  levels: `chubut_fhbb`'s rows by `--record` from the release run's rebuild
  of release 1.1, and `chubut_fhbb-eco1`'s from sign-off of the trial whose
  database the release run repeated byte for byte.

## Open items

- Release 1.1's nets nearest their limits stay as they were, because the
  ECO holds only its own new and rerouted nets to 80% of a limit: slew
  2.428 ns against 2.507 at `place17033/A` and capacitance 299 fF against
  300 at `place17385/X` (`runs/eco_1.rst`).
- Release 1.2 has thin margins: setup +0.010 ns (a net of `u_peak_select`
  that the router lengthened by 20 fF) and hold +0.008 ns at the fast corner
  (`b_en_q` to lane 2's SRAM, after lane 2's flag was spliced behind it).
  The loop of lanes 4 and 5 lost 44 and 63 ps to the set gate's input and
  its stub.
- The flag's assertions and cover properties run in every bench run on RTL;
  the netlist runs have none, and equivalence with the patched synthesis
  stands for them there. The OR terms of lanes 1, 3 and 4 are never the only
  set flag in the `saturation` run.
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
- The cell count is 1.9 times the estimate at the smallest lane count that
  the requirements accept (`runs/synthesis_eight_lanes.rst`).
- The proof of the port A survivor rests on one system assumption (no energy
  update during a search), checked by a bench replay, not proved.

## Release 1.1

Release 1.1 is signed off, and its record is `runs/release_1_1.rst`. Its
figures were those of the table above, but for setup +0.023 ns
(`u_reg_file.thresh_active_q[3]` to lane 2 `s2_margin_q[23]`), hold +0.143,
+0.077 and +0.022 ns, loop slack +0.101 ns (lane 4), 59,497 logic cells,
72,948 placed cells, 93.6 mW and 8,106 clock sinks.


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
| `make ci` | the landing checks: model self-test, cases current, signoff lock, design, bench, mutants and coverage of both levels (the ECO's on the patched copy), the four-state simulation, the mutant proofs, the flow through global placement, the floorplan check and `signoff --early` |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model-check` | the model's self-checks and a check that `tests/cases/` matches the generator |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make proofs` | equivalence proofs of the surviving mutants (SBY), and the bench check of their one assumption |
| `make signoff` | everything above, then the clock tree, routing, the routed-database repair, GDS, the signoff command and the project's own scripts for release 1.1, then the ECO of release 1.2, its sign-off, the same scripts on its database and the hand-off views (about three and a half hours on 8 threads) |
| `make eco-source`, `make eco-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis with the release's settings |
| `make eco1-final`, `make eco1-checks` | the ECO stage on release 1.1's database, its final database and GDS in `build/eco1`, and the project's scripts on it |
| `make eco1-model-check`, `make eco1-flag-mutants` | the patched model's self-checks, and seven mutants of the flag against the `saturation` run |
| `make views`, `make check-views` | the hand-off views of `doc/integration.rst` from the ECO's final database (release 1.2), and their check |
| `make loop-slack`, `make clock-tree-check` | the accumulate loop's setup in every lane, and core_clk insertion and skew, on sign-off's parasitics |
| `make correlation`, `make unit-picture`, `make congestion-picture` | the flow's estimate against sign-off's extraction, and the pictures in `runs/images` |

The test command is `make ci`. It ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration |
| `eco/` | the release 1.2 patch, its bench configuration, the ECO stage and its make rules |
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
