Placement after retiming
========================

The RTL was retimed in two steps and the six-lane design placed again after
each (``make place`` into a separate build folder, 4 and 6 threads). Timing is
at the slow corner with ideal clocks and placement parasitics, after the
flow's ``repair_design`` and before any ``repair_timing``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Cells
   * - trial placement
     - 14e2cd9
     - -3.58
     - -236.6
     - -0.44
     - 64,396
   * - decision, gate and integrators retimed
     - 187d044
     - -2.47
     - -61.7
     - -0.46
     - 65,474
   * - carry-save lane sum, per-lane clear start
     - 02ef7ea
     - -2.28
     - -70.7
     - -0.44
     - 66,679

The first step removed the 35-level decision compare and the early-late
gate's add-and-compare, which were logic depth. What remains is mostly
distance. A typical failing path after the second step, into a lane's
search length register::

    u_reg_file.hop_len_active_q[1]/Q    0.74  0.74
    _124685_/Y (sg13g2_nor2_1)          0.85  3.44
    _124689_/Y (sg13g2_nor3_1)          1.15  5.31
    _124691_/Y (sg13g2_xnor2_1)         1.38  6.70
    search_hop_len_q[7]/D                     7.94   slack -1.58

Single-drive gates of 0.7 to 1.4 ns each carry about 0.06 pF of wire: the
logic of a lane and of the shared settings is spread across the die rather
than kept in front of its SRAM. The same holds for the lane sum (``rot_q``,
-2.28 ns, 21 levels that map to 4.35 ns unplaced), the magnitude path
(``mag_q``, -1.89 ns) and the early-late gate's last-energy capture
(-2.03 ns). A quick ``repair_timing -setup`` at placement, tried once on the
first retimed database, resized 29 cells and left WNS at -2.48 ns
(TNS -38.4 ns), so sizing alone does not recover it.

Hold at the SRAM address pins is -0.44 ns before the tree, as the
specification's margins predict; the hold repair after the clock tree is
meant to take it.

Still open
----------

The placed WNS is about 6.5 times the 0.35 ns aim. The next fixes follow from
these paths: keep each lane's cells in front of its SRAM (regions or a higher
placement density, since at 52% with one SRAM row missing band B is very
large), register the settings that every lane reads where they enter each
lane, and then repair timing. None of these was run.
