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

Release 2.1 is release 2.0 with an antenna diode beside every SRAM input
and every gate that an SRAM output drives, after the release 2.0 layout was
found to break the kit's antenna ratio on one SRAM address net in the GDS
(ratio 232.6 against 200), where sign-off does not look. It is **signed
off**: `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a clean clone of
commit 333b70d with an empty `build/` gave SIGNOFF PASS, every project
script passed, the GDS antenna check among them, and `signoff run
--release` passed on its database. The make run took 103 min on 8
threads. Its record is `runs/macro_antennas.rst`, and the figures below
come from that run. Later commits change only documents and run records.

Release 2.0, a new implementation built for lower power with four RTL
faults and one constraint fault of release 1.2 mended, was signed off on
commit 31e8cc4 (`runs/rtl_repairs.rst`). Its layout is superseded by
release 2.1's.

Releases 1.2 and 1.1 are signed off. `make signoff NUM_CORES=8` on a clean
checkout of commit e4b0129 rebuilds both exactly (release 1.1 to GDS, then
the release 1.2 ECO on its database) and signs off both levels; their
records are kept below as history.

## Targets and results

Figures come from the 333b70d run (`runs/macro_antennas.rst`), with
sign-off's parasitics, unless the row says otherwise. Release 2.0's figures
are those of the 31e8cc4 run (`runs/rtl_repairs.rst`).

| Target (the specification's) | Limit | Release 2.1 | Release 2.0 | Run |
|---|---|---|---|---|
| power over the workload, typical corner | at most 90.0 mW | 80.06 mW | 80.05 mW | signoff, `power`, `goals` |
| clock network power | at most 20.0 mW | 14.29 mW | 14.28 mW | signoff, `power`, `goals` |
| setup, slow corner | slack >= 0 | +0.044 ns (lane 4 `end_stage_q[8]` to `mag_q[13]`) | +0.042 ns | signoff, `slack` |
| hold, every corner | slack >= 0 | +0.137 / +0.087 / +0.024 ns (slow, typical, fast) | +0.130 / +0.081 / +0.024 ns | signoff, `slack` |
| accumulate loop, every lane | setup met, no exception | met, worst +0.114 ns (lane 4) | +0.185 ns (lane 4) | `scripts/loop_slack.tcl` |
| core_clk insertion / skew | 2.7 ns / 0.6 ns | 2.020 / 0.488 ns over 8,128 sinks | 2.016 / 0.458 ns | `scripts/clock_tree_check.tcl` |
| clock-pin slew, typical corner | 150 ps | 83.8 ps | 85.2 ps | signoff, `clocks` |
| transition | 1.39 ns, both modes | met, worst 1.376 ns | 1.386 ns | signoff, `electrical`, `sdc`; `make electrical-worst` |
| capacitance | Liberty limits, 10% repair margin | met; SRAM outputs at most 47.6 of 64 fF (74%), cells at most 73.4% | cells at most 73.1% | signoff, `electrical`; `make electrical-worst` |
| antenna, routed database | ratio 200 | 0 nets over | 0 | signoff, `antenna` |
| antenna, GDS with the SRAMs' own wire and gates | ratio 200 | 0 markers | 1 net at 232.6 (lane 4 `B_ADDR[1]`) | `scripts/antenna_gds.sh` (release 2.0: `runs/macro_antennas.rst`) |
| static IR drop per rail | 3% | 0.13% | 0.13% | signoff, `ir` |
| port budgets | 2.8 / 3.1 / 3.5 / 10 ns | met; port skew 0.235 ns | 0.222 ns | signoff, `clocks` |
| scan port budgets in `scan_shift` | 25% of 40 ns | met; `scan_en` setup +22.963 ns, hold +0.482 ns | +23.261 / +0.455 ns | signoff, `slack` |
| cell count | about 32,000 (ceiling 64,000) | 59,570 logic cells; 74,238 placed | 59,570; 72,033 | signoff, `size` |
| outline | 3,147,000 to 3,148,500 um2, 3:2 | 2172.96 x 1448.64 um, ports and SRAMs as release 1.2 | same | signoff, `goals`; `make check-floorplan` |
| starting utilization | 52% | 52.59% | 52.59% | `make check-floorplan` |
| cells without a load | none but ties, fill, decaps, diodes | none of 70,065 | none of 70,065 | `make check-unloaded` |
| sustained throughput | 100% of samples | 100% | 100% | signoff, `bench` |
| bit-exact against the model | every run | 16 of 16 items, on RTL and netlists | same | signoff, `bench`, `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.65% branches | same | signoff, `coverage` |
| mutants | 85% all, 70% control | 86.7% (26 of 30), 85% (17 of 20) | same | signoff, `mutants` |
| equivalence, LVS, gate-level simulation, DRC | clean | pass, 0 DRC markers | same | signoff |
| scan chains | 9 chains shift | 9 of 9, 8,186 scan flops | same | `scripts/scan_shift.sh` |
| TopMetal2 free | no shape | none | same | `scripts/check_topmetal2.py` |

Power by part (sign-off's per-instance power, `make power-parts`, from the
31e8cc4 run; not taken again for release 2.1, whose total is 0.01 mW higher):

| Part | Release 2.0 | Release 1.2 |
|---|---|---|
| leaf buffers | 7.49 mW (614, `sg13g2_buf_4`) | 12.41 mW (678, `sg13g2_buf_8`) |
| inner tree buffers | 2.73 mW | 4.30 mW |
| balance buffers | 0.54 mW (139) | 3.09 mW (694) |
| dummy loads of the tree builder | none | 0.96 mW (287) |
| root, spines, taps, feeders, splits, cfg_clk tree | 1.11 mW | 1.33 mW |
| clock gates and gated subtrees | 2.42 mW (120 gates) | 1.94 mW (111 gates) |
| registers, clock pins | 24.96 mW | 28.88 mW |
| registers, the rest | 7.74 mW | 7.75 mW |
| SRAMs | 22.49 mW | 22.49 mW |
| combinational logic and delay cells | 10.58 mW | 10.56 mW |
| total | 80.05 mW | 93.71 mW |

## Release 2.1

Release 2.1 changes only the layout flow and adds a check of the GDS.

- Every SRAM input and every gate that an SRAM output drives has an
  `sg13g2_antennanp` of its own within 60 um, placed by the routing stage
  ahead of its last global route and again after each repair round; the
  finish stage stops if one is missing (`flow/antenna.tcl`). The SRAM's
  abstract hides its own wire and gates, so sign-off's antenna check cannot
  see these nets.
- `make antenna-gds` (`scripts/antenna_gds.sh`) runs a copy of the kit's
  antenna deck, made at run time, in which a driver or diode counts for a
  layer only where metal at or below that layer joins it, on the final GDS.
  It is one of `make signoff`'s project scripts and took 731 s on 8
  threads; its self-test is in CI.
- The repair stage keeps SRAM outputs within 90% of their 64 fF limit and
  buffers them at the pin. With the diodes, lane 0's `B_DOUT[1]` reached
  66.5 fF in the first clean run (d3d586c), which failed sign-off on it.
- The tree stage hangs an SRAM clock pin only on a net with room for the
  pin and its diode under the fanout limit of 8.

## Release 2.0

Release 2.0 changes the implementation of release 1.2 and mends five of its
faults. The bench keeps every run and check of release 1.2 and adds the
tests of the mends. Every module changed for power is proved equivalent to
its release 1.2 source in `make proofs`, where `peak_select`'s proof first
applies the mend of the evaluation length to that source
(`formal/peak_select_release.patch`).

- The release 1.2 patch is applied to the RTL, model, case generator, case
  and bench, and `eco/` and the ECO configuration are gone.
- Clock tree (`flow/clock_tree.tcl`): tree buffers sized to their load,
  balance delay ahead of the highest subtree that can take it, no dummy
  loads, gates hung on their nearest tap through feeder buffers, gated trees
  in compact groups split by logic band, a balance target of 0.33 ns, and
  SRAM clocks one stage ahead of the lane registers.
- Repair stage (`flow/eco.tcl`): skew held to 0.55 ns on the extracted
  parasitics, useful skew bounded by that window, and a failing path's
  launch advanced where its capture can take no more delay
  (`runs/power_recovery.rst`).
- Clock gates on idle registers: the lane's slot registers, the output ring,
  the peak merge registers and the stagger shadows (663 flops), from the
  baseline's register loads (`runs/power_baseline.rst`).
- Cells without a load go: three never-read bits of the peak compare, and
  the dead logic that synthesis leaves at kept nets (`make check-unloaded`).
- Constraints: a design-wide transition limit of 1.39 ns in both modes;
  the routed repair leaves every driver at 90% of its capacitance limit or
  less. `scan_en` is timed in the `scan_shift` mode against its budget.
- RTL mends (`runs/rtl_repairs.rst`): the number of evaluation hops is fixed
  when `EVAL` is entered, so a decision always takes a finished search; the
  tracked lane's last window of a hop is judged by the state and settings of
  that hop, whatever the sample spacing; the core reset clears the register
  port's copy of the core-ready flag at once, so no `reg_ack` rises during a
  core reset; and the held request fields take no reset, so a cfg reset
  cannot tear a request.
- Floorplan: ports and SRAMs are placed from `flow/floorplan_table.tsv`,
  written from release 1.2's database, and `make check-floorplan` compares
  them with it.
- Records: `runs/power_baseline.rst`, `runs/power_recovery.rst`,
  `runs/rtl_repairs.rst`; review rows P1 to P5 in `doc/design_review.rst`.

## Open items

- Thin margins of the signed-off run: the worst transition is 1.376 ns of
  1.39 ns and setup +0.044 ns.
- The GDS antenna check holds the kit's diode flag at 0, so it never
  applies the kit's larger limits for a net with a diode, its self-test
  does not exercise the via steps, and it counts one marker for each
  failing step and gate polygon. The kit's antenna deck as shipped was not
  run on the release GDS.
- The integration notes (`doc/integration.rst`) name the release 2.1
  database and its views, but their timing figures are still those of the
  release 2.0 views and were not read again from release 2.1's.
- `make electrical-worst` lists loads only of drivers over 0.15 pF, so it
  leaves out the SRAM outputs (64 fF limit), whose worst figure above comes
  from sign-off's report.
- A clock net that the router detours at a channel mouth is compensated in
  the repair stage (its driver sized up), not avoided at the tree stage.
- Mutants: survivors in `corr_lane` (`window_slot_q[4]` stuck at 0,
  `window_track_q`'s load condition inverted) stand as bench weaknesses
  (`doc/verification.rst`). The `reg_port` survivor (`~ack_sync` stuck at
  0 in `core_lost`) is proved to change no output in `make proofs`.
- The search and peak registers of `accum_threshold` (546 flops, about
  3.7 mW) and the framer's counters are not gated yet.
- The rebuild of the rolled-in RTL at release 1.2's settings drew 114.1 mW
  (5,408 balance buffers), so release 1.2's signed-off database stands as
  the power baseline (`runs/power_baseline.rst`).
- Items carried from release 1.2: no placement regions (part of each lane
  still spreads away from its SRAM, `runs/images/units_release_2_0.png`),
  ripple-carry adders in the lanes, the cell count 1.9 times the estimate,
  and the port A proof's one assumption.

## Release 1.2

Release 1.2 added `STATUS[7]` (`saturated`) to release 1.1 as a functional
ECO on release 1.1's routed database. `make signoff NUM_CORES=8` on a clean
checkout of e4b0129 gave SIGNOFF PASS for both `chubut_fhbb` and
`chubut_fhbb-eco1` and every project script passed; `signoff run --release`
passed on the ECO database. Its record is `runs/eco_1.rst`, which gives its
figures.

## Release 1.1

Release 1.1 is signed off, and its record is `runs/release_1_1.rst`. Its
figures were release 1.2's (`runs/eco_1.rst`), but for setup +0.023 ns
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
| `make ci` | the landing checks: model self-test, cases current, signoff lock, design, bench, mutants and coverage, the four-state simulation, the register-port crossing test, the antenna check's self-test, the proofs, the flow through global placement, the floorplan check and `signoff --early` |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model-check` | the model's self-checks and a check that `tests/cases/` matches the generator |
| `make fourstate` | four-state Icarus simulation: no control output unknown after reset |
| `make antenna-gds`, `make antenna-selftest` | the strict antenna check of `build/flow/6_final.gds`, SRAMs included, and its self-test on generated layouts and broken inputs |
| `make crossing` | Icarus simulation of the register port with unequal delays on the request fields and a cfg reset just before the core serves a write |
| `make proofs` | equivalence proofs of the surviving mutants (SBY), the bench check of their one assumption, and the equivalence of each module changed in release 2.0 with its release 1.2 source |
| `make signoff` | everything above, then the clock tree, routing, the routed-database repair, GDS, the signoff command, the project's own scripts and the hand-off views (103 min on 8 threads for the 333b70d run); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views`, `make check-views` | the hand-off views of `doc/integration.rst` from the final database, and their check |
| `make check-unloaded` | no cell without a load in the final database |
| `make power-parts`, `make electrical-worst` | sign-off's power summed by part, and the ten worst transitions and loads at the slow corner |
| `make floorplan-table FROM=... SOURCE=...` | writes `flow/floorplan_table.tsv` (ports and SRAMs) from a final database |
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
| `formal/` | equivalence proofs of the surviving mutants and of the release 2.0 changes |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | ORFS set-up and the team's Tcl stages |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and pictures |
