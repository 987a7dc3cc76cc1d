Design review
=============

The findings below come from a review of the plan against the requirements,
made before design work with concrete cases, and a second set of cases from a
later reading of the plan. Each finding below
gives the failing case, its severity, the fix taken (or the reason for none)
and the test or run that covers it. The test names are the bench runs of
``tb/chubut_fhbb_tb.sv`` and the model cases in ``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The early-late correction moved only the hop timer, so the NCO changed
       at the next hop boundary, about 4,090 cycles later with 16-symbol hops,
       against the 8-cycle requirement.
     - serious
     - The gate's correction reaches the NCO phase register through a
       registered path 2 cycles after its decision, and the hop position
       skips or repeats one sample.
     - RTL assertion on the latency (at most 8 cycles); ``workload`` run with a
       hop-timing drift, hop command timing bit-exact against the model.
   * - 2
     - With a tracked lane above 0 the first and last windows of a hop sat
       unevenly about the channel switch; lane 4 locked 64 samples off.
     - serious
     - At acquisition the hop timer is moved by the winning hypothesis's
       offset, and the tracked lane's windows then use a stagger of 0.
     - ``acquire_early`` run (acquisition on a lane other than 0, tracking
       converges).
   * - 3
     - Every window wholly inside the signal's hop collects the same energy,
       so the peak was a random word on a plateau.
     - serious
     - Acquisition takes the earliest hypothesis in hop time over the
       threshold. The peak is kept as signal level and names the lane.
     - ``workload`` and ``acquire_early`` runs with known hop offsets,
       ``ACQ_FIRST`` and ``ACQ_MOVE`` read back against the model.
   * - 4
     - Nothing cleared the accumulators, so from all-ones memory every word
       flagged at once, and from X the decision went unknown.
     - serious
     - A clear sweep writes zero to every word after each core reset and at
       each acquire command or failed decision; flags and results wait for it.
     - signoff gate-level simulation from random and all-ones memory; the
       four-state simulation after reset; ``core_reset`` run.
   * - 5
     - The sweep paused for the energy cycles, so words were refreshed every
       258 to 262 cycles, against 256.
     - serious
     - The refresh reads on port A in the two update read cycles, so the
       pointer never pauses.
     - RTL assertion that the pointer advances every cycle;
       ``settings_midstream`` run with a threshold change during a dwell.
   * - 6
     - The hazard text named the write edges k + 2 and k + 3 in place of
       k + 1 and k + 2, so a refresh right after a space update would see the
       mark-only sum.
     - minor
     - Text corrected; ``sum_q`` wins over ``sum_qq``.
     - RTL cover points for a refresh one and two cycles after an update of
       its word; every run's bit-exact peak figures.
   * - 7
     - A core reset during a register transfer made the port acknowledge and
       serve one request twice.
     - serious
     - The cfg side owns ``reg_ack`` and ``reg_rdata``. The core serves only a
       request that it has seen low since its reset.
     - ``resets`` run, which sweeps a core reset over every cycle of a read
       and a write transfer.
   * - 8
     - Register writes acted at a core cycle, so a threshold or hop-length
       change moved acquisition by up to 65 samples between runs with the
       same samples.
     - serious
     - Settings go through shadow registers committed at a hop boundary at
       least 16 samples after the write; decisions are taken at boundaries.
     - ``settings_midstream`` run, bit-exact against the model.
   * - 9
     - The limits set 64,000 cells and no bar on clock insertion or skew, so a
       3.2 ns tree could pass.
     - serious
     - No change to the limits: the cell figure is a ceiling at twice the
       estimate. Insertion and skew are measured by the project's own script
       over every sink, SRAM clock pins included.
     - Clock insertion and skew script at every stage from the clock tree on,
       failing above 2.7 ns or 0.6 ns. On the routed database of 8a37271
       it read 2.180 ns and 0.610 ns. With fanout-8 trees under the clock
       gates it reads 1.898 ns and 0.513 ns on the final database of the
       release 1.1 run of ce8bf8c (``runs/release_1_1.rst``).
   * - 10
     - At six lanes a stagger of 8 k left window offsets 41 to 63 uncovered.
     - minor
     - Default stagger floor(64 k / ``NUM_LANES``).
     - ``registers`` run (reset values of ``STAGGER_k``).
   * - 11
     - A hop length of one symbol made the early-late difference always zero.
     - minor
     - Hop length 2 to 256; a write of 0 or 1 stores 2.
     - ``registers`` and ``settings_midstream`` runs.
   * - 12
     - Fixing SRAM input hold by running the SRAM clocks early needs about
       0.7 ns of deliberate skew, over the 0.6 ns limit.
     - serious
     - SRAM clocks balanced with the lane registers; hold is repaired by
       delay after each input register, about 1.2 ns of the loop's budget.
     - Hold at every corner in sign-off. At 8a37271 it missed by -0.0245 ns
       on three SRAM data pins at the fast corner and -0.0049 ns at the
       typical corner. The routed-database repair times hold at all three
       corners, and the release 1.1 run of ce8bf8c passes with +0.143,
       +0.077 and +0.022 ns (``runs/release_1_1.rst``).
   * - 13
     - The outline was sized before scan replacement, giving 54.5% with scan
       flops in, and 3:2 was applied to the core, not the die.
     - serious
     - The core is sized from the scan-replaced netlist at 52%, and 3:2 is
       applied to the die.
     - The floorplan check at the start of placement, in CI: 52.59% with the
       tie cells. The outline is now fixed in the flow at the frozen die, and
       the check holds the die and core to it.
   * - 14
     - The SRAM pin map and enable timing were wrong.
     - minor
     - Corrected; pins are found by query and every address and enable pin is
       driven from a register.
     - Placed timing of the trial netlist.
   * - 15
     - The farthest clock sinks were put at 2.9 mm; the north end of the east
       band is about 3.2 mm from the clock pin.
     - minor
     - Corrected; the trunk is budgeted to that corner.
     - The insertion script: 2.180 ns over every sink on the routed database
       of 8a37271, and 1.898 ns on the final database of the release 1.1 run
       of ce8bf8c.
   * - 16
     - Samples closer than four cycles were flagged but processed, so dumps
       came faster than the schedule allows.
     - minor
     - Such a sample is dropped and counted.
     - ``drops`` run, ``DROPS`` and ``SAMPLES`` read back.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A signal whose hop starts before the receiver's passes slot 0 of lane
       0, so the timer moved by 0 and the lead (660 samples in the case) was
       left to the early-late gate, one sample a hop.
     - serious
     - When the earliest passing hypothesis is at 0, the lead is taken from
       the last passing hypothesis and the hop length, and the current hop is
       shortened by it. A delay lengthens the current hop, and the wrap that
       ends the extension does not step the LFSR.
     - ``acquire_early`` run.
   * - S2
     - A core reset during an access left the core waiting for the request to
       fall and the host waiting for the acknowledge, so the port hung.
     - serious
     - A core-ready flag crosses to the cfg side, which drops its request when
       the core leaves the ready state and issues it again after the reset.
     - ``resets`` and ``core_reset`` runs.
   * - S3
     - The clear sweep and energy writes met on port A, so words were left
       uncleared or new energies were lost.
     - serious
     - During the clear port A belongs to the clear alone. Updates are
       discarded, and windows that started before the clear add nothing.
     - ``clear_midstream`` run.
   * - S4
     - A 24-bit threshold or 32-bit NCO setting written as two halves could be
       committed half written at a boundary between the writes.
     - serious
     - The low half goes to a staging register, and only the high half's write
       moves the whole value into the shadow register.
     - ``settings_midstream`` and ``registers`` runs.
   * - S5
     - Output FIFO overflow was undefined and could merge two packets or
       change an offered byte.
     - serious
     - A 16-entry FIFO keeps one entry to end a started packet. A packet
       without room for its first byte is dropped whole, and one that runs out
       of room is cut short with ``tlast``; both are counted.
     - ``backpressure`` and ``axi`` runs.

Release 1.2 review
------------------

The saturation flag of release 1.2 is made as a functional ECO on the release
1.1 database. Its plan was reviewed against the requirements, the plan and
release 1.1 as built. The findings were checked against the RTL, the bench
configuration and the sign-off command's documentation before the plan was
fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A directed run per lane would exceed the twelve bench runs that
       sign-off allows, and the bench may not reach inside the design.
       ``STATUS`` is one ORed bit read through a two-clock handshake, so the
       set latency and a set meeting a clear cannot be seen at the ports.
     - serious
     - The patched bench extends the ``saturation`` run, which saturates
       lanes in turn and clears the flag by acquisition and by a core reset.
       Latency, the set meeting a clear and the reset are assertions and
       cover properties in the lane.
     - Patched ``saturation`` run; assertions ``saturation_sets_flag``,
       ``clear_overrides_set`` and ``flag_held_in_reset`` and their covers
       in every run on RTL (the netlists have no assertions); the flag
       mutant script.
   * - E2
     - Each lane flag runs 1.0 to 1.6 mm to the register file, 190 to 310 fF
       on a flop output whose limit is 300 fF, where release 1.1 already
       peaks at 299 fF and 2.428 ns. The stage had no extraction or repair.
     - serious
     - Each flag is buffered from its flop by an ``sg13g2_buf_4``. The stage
       extracts as sign-off does and repairs every new or rerouted net to 80%
       of its slew and capacitance limits.
     - ECO sign-off ``electrical`` and ``slack``; the stage's margin report.
   * - E3
     - Taking the set from ``sum_q``, which feeds the forward multiplexer,
       puts 24 more loads on loop nets (25 to 45 ps of lane 4's +0.101 ns),
       and splicing the new scan flop after a loop flop loads one more.
     - serious
     - The set is the adder's carry-out term, one more gate input, and the
       flag's cells stand beside the gate that drives it. The scan flop is
       spliced after a flop with over 1 ns of setup slack at its output.
     - ``loop_slack`` in every lane on the ECO database, before and after.
   * - E4
     - Copying the fan-in cone of read data bit 7 brings its whole
       multiplexer and address decode (about 28 inputs), so the old gates are
       removed, which the frozen placement check fails, or left dead, and a
       cell bound from the patch's size is exceeded.
     - serious
     - A hand-written edit ORs the ``STATUS`` decode ANDed with the lane flags
       into the existing bit 7, which is exact because bit 7 is 0 at that
       address.
     - ECO sign-off ``equiv`` against the patched synthesis, ``frozen`` and
       the ``cells_added`` goal.
   * - E5
     - The router moves neighbours and the clock trunk, not only the touched
       nets, and release 1.1 holds skew at 0.513 ns of 0.6 and its last
       endpoint at +0.023 ns.
     - serious
     - ``nets_rerouted`` is bounded from a trial. Insertion, skew and loop
       slack are measured again on the ECO database, where the repair round
       runs.
     - Clock-tree script and ECO sign-off ``slack`` on the ECO database.
   * - E6
     - A stage 3 valid bit for the set is not needed: without an update the
       stage 2 energy is zero, so the sum cannot clip.
     - minor
     - Dropped with the fix of E3.
     - Assertion ``saturate_needs_update`` in every run.
   * - E7
     - A long dwell at the default energy shift of 9 cannot reach 0xFFFFFF
       (at most 16,419,195 after 255 hops).
     - minor
     - The regenerated case uses energy shift 0 and a strong tone.
     - Patched ``saturation`` run.

Release 2.0 review
------------------

Release 2.0 lowers the workload power of release 1.2 as a new implementation
from the RTL, with the saturation flag rolled into the sources. Its plan was
reviewed against the requirements, the plan and release 1.2 as built, with
the power and clock figures of release 1.2's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Dropping the 694 balance buffers (about 4.1 mW) was counted on for a
       19 mW clock goal. One buffer is 0.16 to 0.20 ns at the slow corner,
       and a leaf that loses its buffer breaks skew (0.61 + 0.06 ns against
       0.6), lane 4's loop (+0.057 ns) or fast hold (+0.008 ns), where more
       delay cells would take the saving back.
     - serious
     - Balance delay stays where skew needs it but goes ahead of the highest
       subtree that can take it, with a skew target of 0.33 ns (at most
       0.54), and the repair stage holds skew over every sink to 0.55 ns on
       the extracted parasitics. The clock goal is 20.0 mW.
     - Clock-tree script (insertion, skew over every sink), ``loop_slack``,
       sign-off ``slack`` hold at the fast corner, sign-off ``power`` with
       the table by part in the power recovery record.
   * - P2
     - The total goal of 88.0 mW needed 0.7 mW outside the clock network,
       while the named causes there give about 0.1 mW (the 367 unloaded
       cells) and the transition limit adds buffers.
     - serious
     - Total goal 90.0 mW: the clock goal, release 1.2's 69.7 mW outside the
       clock and about 0.3 mW for transition repair. More clock gating of
       idle registers is measured as a further lever.
     - Sign-off ``power`` and ``goals``; the before-and-after table by part.
   * - P3
     - Merged per-lane control registers were named as a power cause, but
       the merged ``b_en_q`` is 1 in every cycle after reset, so its nets
       never toggle, and five more copies would add clocked flops.
     - minor
     - Dropped as a power cause.
     - None needed.
   * - P4
     - The new targets sat in the project's own configuration and SDC, where
       they could be loosened, and a design-wide transition limit was not
       tied to a limit that sign-off holds the SDC to.
     - minor
     - The locked limits hold ``max_slew_ns = 1.39``, ``power_mw`` at most
       90.0 and ``clock_power_mw`` at most 20.0. No clock-path limit is set,
       so no clock-path slew script is needed.
     - Sign-off ``sdc``, ``electrical`` and ``goals``.
   * - P5
     - Nothing held the pins. The floorplan derived the SRAM columns from
       register area, so a few registers more or fewer moved SRAMs 2, 3 and
       5 and the spine's pin regions by a site, and the ``[frozen]`` table
       that held pins left with the ECO configuration.
     - minor
     - Release 1.2's port positions and SRAM origins and orientations are a
       committed table with its generator. The floorplan places from it, and
       the floorplan check compares every port and SRAM with it.
     - ``make check-floorplan`` in CI, seen to fail on a pin moved by one
       site (``doc/verification.rst``).
