First full synthesis, eight lanes
=================================

The first synthesis of the complete RTL ran with ``NUM_LANES`` at 8, the
plan's figure, through ORFS synthesis on ihp-sg13g2 with the flow's settings of
that time (``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow corner Liberty).
Its purpose was the cell count that sets the lane count.

Lines from ``synth_stat.txt``::

    163384 2.49E+06 cells
         8  7.7E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
     81214 5.89E+05   sg13g2_buf_1
      9365 4.59E+05   sg13g2_dfrbpq_1

The buffers are left by ABC for the floorplan stage to remove, so the count
that compares with the estimate leaves them and the tie cells out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight lanes
   * - cells in the netlist
     - 163,376
   * - buffers and ties
     - 84,361
   * - logic cells
     - 79,015
   * - flip-flops
     - 9,365

A hierarchical Yosys synthesis of the same RTL (generic script, typical
Liberty, not the flow) split the count by unit: ``corr_lane`` about 4,300
cells and ``accum_threshold`` about 1,700 cells a lane, the mixer 3,340,
``peak_select`` 2,960, ``reg_file`` 1,770, the NCO 1,390, the rest about 2,700.

Decision
--------

A lane with its accumulate-threshold unit is about 6,700 logic cells in the
flow's mapping, so each lane removed saves about 8% of the block. Six lanes,
the fewest that the requirements accept, come nearest the estimate of 32,000
cells, so ``NUM_LANES`` was set to 6 and the floorplan lost its top SRAM row.
The estimate is still missed by about 1.9 times at six lanes; the locked
ceiling is 64,000 cells and signoff's size check allows 1.5 times that.

Not run: placement of the eight-lane netlist beyond a first global placement
used to try the scripts.
