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
     - an acquire command committed during a dwell while updates run
   * - ``saturation``
     - word energy saturating at 16,777,215 and dwell count at 255
       (72,856 cycles, past the workload's 50,000)
   * - ``backpressure``, ``backpressure_truncate``
     - a packet dropped whole and a packet cut short with the reserved entry
   * - ``core_reset``
     - a 100 ns core reset in mid-traffic, then samples and register accesses
   * - ``resets``
     - core reset swept over every ``cfg_clk`` cycle of a read and a write
       transfer, cfg reset alone, both resets together and in both orders, from
       a random start state
   * - ``registers``
     - reset values, read-back, read-only and unmapped addresses, clamped
       writes, wide settings
   * - ``axi``
     - random ``m_axis_tready`` on the workload's stream, AXI4-Stream rules

RTL assertions hold the sweep pointer advancing every cycle, the early-late
correction reaching the NCO within 8 cycles, AXI stability and the register
handshake. Cover points record a refresh one and two cycles after an update of
its word.

Surviving mutants
-----------------

The signoff mutant check passed at commit 02ef7ea with 27 of 30 and 16 of 20
caught. These survivors are still open and need better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``slicer_framer`` bit 3 of the history count inverted in its increment
     - equivalent: flipping bit 3 of a 4-bit count adds 8, so from 0 the
       mutant counts 9, 2, 11, 4, 13, 6, 15, 8, 1, 10, 3, 12 and reaches 12 on
       the same bit as the design, never earlier; every return to the search
       clears the count. The signoff prover did not decide it in its time
   * - ``sram_2p_256x32`` port A read enable during writes stuck on
     - a read during a write changes only the port A output register, which
       no refresh capture uses; no port shows it
   * - ``accum_threshold`` bit 0 of the slot stuck at 1 in the last-slot compare
     - equivalent: ``(b | 1) > a`` differs from ``b > a`` only for an even
       ``b`` equal to ``a``, where the mutant writes back the same slot; an
       exhaustive check over all slot pairs agrees
   * - ``corr_lane`` end stage bit 10 inverted as the slot select condition
     - not analysed yet
   * - ``reg_file`` ``ESHIFT`` write left out of the commit age
     - open: a case that writes ``ESHIFT`` 10 samples before a boundary, with
       an older ``HOP_LEN`` write pending, catches it on the bench, but the
       model refuses any boundary within 17 samples after a write, so the case
       cannot be generated until the model accepts a boundary after a write
       whose whole landing window lies before it
   * - ``reg_port`` acknowledge term of the lost-core condition stuck
     - not analysed yet
   * - ``accum_threshold`` first-peak condition inverted
     - not analysed yet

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
