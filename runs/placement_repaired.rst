Placement with timing repair
============================

The retimed design of commit 02ef7ea still missed by 2.28 ns after
``repair_design``, because the placement stage ran no timing repair. One
``repair_timing -setup`` run on that placement, with no limit on passes and
every violating endpoint in scope, took 61 seconds and reached -0.027 ns before
legalization. Legalizing then left -0.87 ns, and the path showed why::

    gen_lane[4].u_corr_lane.end_stage_q[10]/Q   0.39   0.39
    _119381_/Y (sg13g2_nor2_2)                  0.20   1.62
    rebuffer20321/X (sg13g2_buf_1)              0.14   1.76
    ... 36 more rebuffer cells of 0.10 to 0.11 ns each ...
    gen_lane[4].u_corr_lane.power_q[2]/D               slack -0.87

The repair had strung 103 buffers into chains on side paths. With the chains
removed and the paths repaired again by sizing alone, the same placement came
to -0.03 ns (TNS -0.04 ns) after legalization.

The placement stage now runs ``repair_design``, legalizes, repairs setup at
the slow corner, removes rebuffer chains, repairs again without buffering and
legalizes once more (commit 233b956, ``make place`` into ``build/flow`` with 8
threads). Legalizing before the repair matters: the first legalization moves
cells 5.5 um on average and up to 191 um, and a repair made before it was lost
(-1.29 ns in a first attempt that repaired before legalizing).

The same commit gives every constant pin its own tie cell (1,131 tie-low and
399 tie-high cells), which replaces the single tie net of the first routed
database.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - after ``repair_design`` and legalization
     - -1.30
     - -26.8
   * - after repair, chain removal and legalization
     - 0.00
     - 0.00

With the SRAM rows 1 and 2 moved 7.56 um apart (commit a61cb77, for the
kit's spacing rules at their seam) the same stage gave -2.48 ns before repair
and -0.03 ns (TNS -0.04 ns) after it, with 68,299 cells.

Timing is at the slow corner with ideal clocks and placement parasitics. Hold
is -0.42 ns before the clock tree, at the SRAM address pins as before. The
floorplan check passes: 52.59% at the start of placement with the tie cells,
die 2172.96 x 1448.64 um, and all nine chains stitched (eight of 1,010 to
1,012 flops on core_clk, one of 70 on cfg_clk).

Cells after placement: 68,763 with the six SRAMs, of which 7,738 are repair
buffers, for 1,634,959 um2 (55% of the core).

What limited the earlier runs was the missing timing repair, not the spread of
the lanes over band B. The floorplan was left as it was.
