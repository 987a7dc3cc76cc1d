Antenna diodes at the SRAM pins
===============================

Sign-off's antenna check and the router's ``check_antennas`` read the SRAM
through its LEF abstract, which gives each pin a gate area and a partial
metal area but neither the macro's own wire above Metal2 nor its output
drivers' diffusion. A net across an SRAM edge can therefore break the kit's
cumulative ratio of 200 in the GDS while both pass it. The project's check of
the GDS (``scripts/antenna_gds.sh``, ``make antenna-gds``) runs a copy of the
kit's antenna deck, made at run time, in which a driver or diode counts for a
layer only where metal at or below that layer joins it.

Cause
-----

The release 2.0 database, rebuilt by ``make final NUM_CORES=8`` on a clean
clone of 3bd358d (final database checksum ``78da5491bd6a3ab5...``, the same
as the signed-off run of 31e8cc4), fails the check on one net, lane 4's
``B_ADDR[1]`` (``net24477``), in 642 s on 8 threads::

    Ant.b  Metal3    sum_m1_m3 232.6          at (506.095, 825.527)
    Ant.b  Metal3    sum_m1_m3 232.6          at (506.095, 827.340)
    ...
    antenna-gds: 10 markers

The ten markers are the two gate polygons inside lane 4's SRAM at the
Metal3 step and every step above it. The net joins the pin to a buffer
(``load_slew24486``) 230 um away and has no diode. Its ratio stops growing
at Metal4, where the buffer's diffusion joins it. The routing stage's
``repair_antennas`` and the antenna pass after detailed routing judge the
net with the LEF's gate area and without the macro's wire, and passed it.

Fix
---

``macro_diodes`` (``flow/antenna.tcl``) gives every SRAM input, and every
gate that an SRAM output drives, an ``sg13g2_antennanp`` of its own in the
nearest free sites: within two rows and 20 um, else six rows and 60 um
(``MACRO_DIODE_REACH``). The routing stage runs it after timing repair and
ahead of the last incremental global route, and each repair round runs it
again, so a net that a repair buffer splits gets its diode too. The finish
stage stops if any such pin lacks a diode within reach. The tree stage
hangs an SRAM clock pin only on a net with room for the pin and its diode
under the fanout limit of 8, which the resizer reads with diodes counted.
On release 2.0's tree database the 2,232 diodes were placed in 9 s. Of
the 1,848 SRAM inputs, 1,678 got theirs within 20 um of the pin, 159
within 30 um and 11 within 40 um.

The first clean run with the diodes (d3d586c) failed sign-off's
capacitance check on lane 0's ``B_DOUT[1]``, 66.5 fF against the SRAM's
limit of 64 fF at the slow corner. Its sink lies 272 um from the pin, and
the diode beside the sink added the last few femtofarads. The repair stage
had seen the violation but skipped it as a pin no longer in the design,
because it escaped the bus index of the SRAM's pin name together with the
instance name. Its 90% margin also read only nets over 0.27 pF, above any
standard cell limit but far above the SRAM's. The repair stage now finds
such pins, reads the SRAM outputs for the margin, and buffers an SRAM
driver at its pin (333b70d).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes at SRAM pins
     - Strict antenna check
     - Sign-off
     - Setup / fast hold (ns)
   * - release 2.0 database, rebuilt from 3bd358d
     - none
     - 10 markers, one net, ratio 232.6 at Metal3
     - SIGNOFF PASS (31e8cc4 run)
     - +0.042 / +0.024
   * - ``make signoff`` of d3d586c, clean clone
     - 2,232
     - 0 markers (646 s)
     - SIGNOFF FAIL, capacitance of lane 0's ``B_DOUT[1]``
     - +0.044 / +0.024
   * - repair stage of 333b70d on d3d586c's routed database
     - 2,232 and 2 at the new buffers
     - not run
     - not run
     - +0.044 / +0.024 (flow's extraction)
   * - ``make signoff`` of 333b70d, clean clone
     - 2,232 and 2 at the new buffers
     - 0 markers (731 s)
     - SIGNOFF PASS; ``--release`` PASS
     - +0.044 / +0.024

At global route the diodes cost nothing: no overflow, and setup -0.23 ns
with TNS -4.16 ns against -0.23 and -4.84 ns without them. The antenna pass
after detailed routing mended 23 nets against 27 without them. The d3d586c
run passed every project script: clock tree insertion 2.021 ns and skew
0.488 ns over 8,128 sinks, 9 of 9 scan chains, TopMetal2, loop slack in six
lanes, no cell without a load (70,063 cells), and the views. It drew
80.06 mW, 14.29 mW of it in the clock.

The 333b70d run took 103 min on 8 threads and passed every project
script: clock tree insertion 2.020 ns and skew 0.488 ns, 9 of 9 scan
chains, TopMetal2, loop slack (worst +0.114 ns, lane 4, against +0.185 ns
in release 2.0), no cell without a load (70,065 cells), the GDS antenna
check and the views. Its repair stage buffered lane 0's ``B_DOUT[1]`` and
``B_DOUT[2]`` at the pins, and sign-off's worst SRAM output load was then
47.6 of 64 fF (lane 0's ``A_DOUT[2]``). It drew 80.06 mW, 14.29 mW of it in
the clock, with 74,238 placed cells against 72,033 in release 2.0. The
release run, ``signoff run signoff/chubut_fhbb.toml --release -j 8`` on its
database after ``--record``, passed in 13 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chubut_fhbb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not checked
-----------

The strict copy holds the diode flag at 0, so it never applies the kit's
larger limits for a net with a diode, and no case of its self-test
exercises the via steps. The kit's antenna deck as shipped, with those
limits, was not run here.
