Verification
============

The RTL is checked against a reference model that follows the specification
sample by sample (``model/fhbb_model.py``). The model's generator
(``model/gen_cases.py``) builds a transmitted signal with the same LFSR and
channel map, a chosen hop offset and drift, Barker-13 frames and noise, runs the
model, and writes each case into ``tests/cases/`` as a list of offered samples,
register accesses, expected hop commands and expected AXI beats. The
self-checking testbench (``tb/chubut_fhbb_tb.sv``) was written from the
specification by an engineer who did not write the RTL. It replays a case
cycle by cycle, checks every hop command at its exact edge, every beat in order
and every read, and adds runs that need no model.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - acquisition of a signal 100 samples late, tracking with a drift that
       makes the early-late gate correct in both directions, two packets and a
       zero-length frame, mark and space updates of one word back to back in
       every lane at every dump; prints ``FIGURE sample_throughput_pct``
   * - ``acquire_early``
     - a signal leading by 150 samples, acquisition on a lane above 0,
       tracking converging
   * - ``settings_midstream``
     - mid-stream writes of the threshold (low half across a boundary),
       hop length (including 0 and 1), staggers, ``CTRL`` and ``CMD``; tracking
       stopped in the middle of a packet
   * - ``drops``
     - samples 1 to 3 cycles apart dropped and counted, a 10-symbol hop and a
       16-hop dwell with the signal 530 samples late
   * - ``clear_midstream``
     - an acquire command committed during a dwell while updates run, then
       while tracking, then at ``L`` = 2 while the search runs; a hop length
       and two staggers committed at the deciding boundary
   * - ``saturation``
     - word energy saturating at 16,777,215 and dwell count at 255
       (72,856 cycles, past the workload's 50,000)
   * - ``backpressure``, ``backpressure_truncate``
     - a packet dropped whole and a packet cut short with the reserved entry
   * - ``core_reset``
     - a 100 ns cfg reset while a packet comes in, then a 100 ns core reset
       while a byte waits with ``m_axis_tready`` low, then samples and
       register accesses
   * - ``resets``
     - the reset tests below
   * - ``registers``
     - each reset alone from a random state, reset values, read-back,
       read-only and unmapped addresses, clamped writes, wide settings, reads
       raised as the last ``reg_ack`` falls, setting writes swept across the
       commit edge of a boundary, counters read while they count
   * - ``axi``
     - random ``m_axis_tready`` on the workload's stream, AXI4-Stream rules

RTL assertions hold the sweep pointer advancing every cycle, the early-late
correction reaching the NCO within 8 cycles, AXI stability and the register
handshake. Cover points record a refresh one and two cycles after an update of
its word.

Reset tests
-----------

Both resets are applied at their minimum length of 100 ns. The bench's free
sample stream offers a sample at every edge while the core is in reset and at
the third edge after ``core_rst_n`` rises, the first that may accept one.
Every hop command is checked at its edge, and the sample count is read back
after each kind of reset. The ``resets`` and ``registers`` runs start from a
random state (``+verilator+rand+reset+2``), and the sign-off gate-level
simulation runs every run again from random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - How
   * - core reset alone in mid-traffic
     - ``resets``, ``core_reset``
     - during the sample stream and register writes, and while a packet comes
       in with a byte waiting on ``m_axis_tready``
   * - cfg reset alone in mid-traffic
     - ``resets``, ``core_reset``
     - during the sample stream, and while a packet comes in
   * - access in the first cycle after a reset ends
     - ``resets``, ``registers``
     - a read raised as ``core_rst_n``, ``cfg_rst_n`` or the later of both
       rises, so that the first ``cfg_clk`` edge after it sees the request; a
       read raised during each reset; the first sample at the third edge
   * - core reset alone from a random state
     - ``registers``
     - asserted before the first ``core_clk`` edge while the cfg side is
       unreset and its clock held, then every reset value read
   * - cfg reset alone from a random state
     - ``registers``
     - ``cfg_clk`` starts with the reset, while the core runs
   * - both resets together from a random state
     - ``resets``
     - asserted and released at once before the first ``core_clk`` edge
   * - both resets in each order
     - ``resets``
     - at once, 30 ns apart in either order with both at 100 ns, and one
       nested in the other
   * - core reset in each cycle of a transfer
     - ``resets``
     - 20 starts 25 ns apart over a write and over a read, from the request
       to the fall of the core's acknowledge
   * - cfg reset in each cycle of a transfer
     - ``resets``
     - 12 starts 25 ns apart over a write and over a read; some cut the
       access and some come after ``reg_ack``, and the run fails unless both
       happen
   * - both resets in each cycle of a transfer
     - ``resets``
     - 12 starts 25 ns apart over a write, then a read raised as they end

Surviving mutants
-----------------

The signoff mutant check catches 27 of 30 mutants over all modules and 18 of
20 in control logic. Two mutants that survived earlier are now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run that catches it
   * - ``reg_file`` ``ESHIFT`` write left out of the commit age
     - ``settings_midstream``. ``ESHIFT`` is written 14 samples before a
       boundary while a new hop length is pending. The design holds both back
       by one hop, and the mutant commits the hop length at that boundary, so
       the next ``hop_strobe`` comes at another edge.
   * - ``accum_threshold`` first-peak condition inverted (lane 1)
     - ``backpressure``. Lane 0 is tuned off the carrier, so lane 1 wins the
       tie of the stagger-0 lanes with its peak in slot 0, while slot 1 holds
       the next hop. The mutant takes every candidate after the first and
       keeps slot 1, and ``PEAK_WHERE`` reads lane 2.

The reference model refuses a hop boundary while a write may still be landing
(12 offered samples) and for 17 samples after that, because the commit would
then depend on the landing cycle. A boundary in those 17 samples is accepted
when the newest setting write is under 16 samples old even counted from its
earliest landing, because nothing commits there wherever the write landed.
The ``ESHIFT`` case depends on this.

The remaining survivors change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``slicer_framer`` bit 3 of the history count inverted in its increment
     - Equivalent. Flipping bit 3 of a 4-bit count adds 8, so from 0 the
       mutant counts 9, 2, 11, 4, 13, 6, 15, 8, 1, 10, 3, 12 and reaches 12 on
       the same bit as the design, never earlier. Every return to the search
       clears the count. The signoff prover did not decide it in its time.
   * - ``sram_2p_256x32`` ``~a_we`` term of the port A read enable stuck at 0,
       so port A never reads
     - Equivalent. Port A reads only the refresh of the pointer word in the
       two cycles in which port B reads an energy update's word, and a refresh
       result is used only inside a search. Updates come from windows that
       started in ``DWELL``. The last of these ends by ``p`` = 63 of the first
       evaluation hop and is added about 18 cycles later, while the search
       starts at ``p`` = 80, at least 68 cycles after that sample. A new dwell
       begins only after a clear sweep, which ends any search. So no search
       refresh is ever taken from port A.
   * - ``accum_threshold`` bit 0 of the slot stuck at 1 in the last-slot compare
     - Equivalent. ``(b | 1) > a`` differs from ``b > a`` only for an even
       ``b`` equal to ``a``, where the mutant writes back the same slot. An
       exhaustive check over all slot pairs, with the first flag set and
       clear, agrees.
   * - ``corr_lane`` end stage bit 10 inverted as the condition of the dump
       slot load
     - Equivalent. The mutant loads ``dump_slot_q`` from ``late_slot_q`` in
       every cycle except the one in which the design loads it.
       ``late_slot_q`` changes only at ``end_stage_q[8]``, and two windows of
       a lane end at least four cycles apart because a sample is accepted at
       most every fourth edge. The mutant therefore holds the window's slot
       from the cycle before the design's load until at least three cycles
       after it. This covers both update cycles and the symbol capture at
       ``end_stage_q[12]``, the only cycles in which the slot is used.
   * - ``reg_port`` ``~ack_sync`` term of the lost-core condition stuck at 0
     - Equivalent in simulation. The condition is used only in ``CONFIRM``
       and ``CONFIRM_LAST``, which are entered with both synchronized flags
       high while the request is held. The core's acknowledge then falls only
       with a core reset, which clears ``ack_q`` and ``ready_q`` at the same
       edge and keeps ``ready_q`` low for at least the 100 ns minimum, four
       ``cfg_clk`` periods. Both synchronizers show the fall at the same
       ``cfg_clk`` edge, so ``ack_sync`` is never low with ``ready_sync`` high
       in those states. The term is kept for silicon, where the two
       synchronizers can resolve a common fall on different edges, which no
       simulation of the RTL produces.

Tool fault met
--------------

The signoff mutant check writes the design back to Verilog from Yosys. A write
at a pointer-indexed part-select of the output FIFO became a variable shift,
written as a part-select with a negative offset, which Verilator reads as out of
range, so every run failed with no mutant on. The FIFO's entries now have
decoded write enables, which gives the same function, and the check runs.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/fourstate.sh``
     - four-state Icarus simulation: no control output unknown after reset
   * - ``scripts/scan_shift.sh``
     - a pattern through each of the nine scan chains of a netlist
   * - ``scripts/clock_tree_check.tcl``
     - core_clk insertion and skew over every sink, SRAM clock pins included
   * - ``scripts/check_topmetal2.py``
     - no shape on TopMetal2, and the wide-line spacing rule
   * - ``scripts/check_floorplan.tcl``
     - utilization, die ratio, macro places and orientation, halos, pin
       sides, routing layers and scan chains of the placed design

Each was seen to fail on a bad input when it was written.
