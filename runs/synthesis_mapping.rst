Delay-driven mapping of the lane datapath
=========================================

In the clean run of c34f953 the worst setup path ran from
``dump_energy_q[1]`` to ``sym_energy_q[18]`` of lane 3, the 20-bit sum of the
mark and space energies. Sign-off's report of release 1.0 shows the same
path at -0.201 ns: 20 alternating ``sg13g2_nand2``/``sg13g2_o21ai_1`` stages
from 2.36 to 6.42 ns, a ripple carry.

Cause
-----

Synthesis maps adders to a Kogge-Stone carry network (the platform's
``lcu_kogge_stone.v``), and ABC then maps the whole design with the area
script (``ABC_AREA = 1``: ``strash; dch; map -B 0.9`` and sizing). ABC's
``map`` recovers area down to one required time for all outputs, the depth
of the deepest cone. A 20-bit adder lies far inside that depth, so area
recovery turns its prefix network back into a ripple chain. The delay target
``-D`` that ORFS passes has no effect with this script, because the script
holds no ``{D}`` for it: synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 4000
and at 5000 ps gave a netlist identical to the release's, apart from source
paths.

Trial of the speed script
-------------------------

ABC's speed script (``ABC_AREA = 0``) was run through detailed placement with
the flow of c34f953 (``exp/synA_build``, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ABC_AREA = 1`` (release 1.0)
     - ``ABC_AREA = 0``
   * - logic cells, buffers and ties aside
     - 59,507
     - 58,408
   * - cell area after scan replacement (um2)
     - 984,147
     - 1,026,087
   * - utilization at the floorplan
     - 52.22%
     - 53.62%
   * - placement before timing repair, WNS / TNS (ns)
     - -2.03 / -48.07
     - -2.17 / -2,457
   * - placement after timing repair, WNS / TNS (ns)
     - -0.11 / -0.12
     - -0.59 / -11.57
   * - design area after placement (um2)
     - 1,639,733
     - 1,699,131

The speed script gives fewer cells, well inside the ceiling of 64,000, but
4.3% more cell area and slower logic: 3,573 failing endpoints before repair
and -0.59 ns after it. It also moves the starting utilization outside the
specification's 52% (1% tolerance in ``make check-floorplan``). The design
keeps ``ABC_AREA = 1``.

The ripple adder is left in place. Its path also carried a 121 fF net on a
single-size ``sg13g2_xnor2_1`` (1.24 ns, and 0.64 ns of setup at the flop
for the 1.56 ns slew) and a launch clock 0.29 ns late. The placement regions,
the repair stage's slew step and the balancing rule act on those. Not tried:
a carry-select or kept prefix form of the sum in the RTL, which would change
the frozen RTL.
