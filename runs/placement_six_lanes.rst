Trial placement, six lanes
==========================

The six-lane RTL went through ORFS synthesis and the team's stages through
detailed placement (``make place`` at commit 14e2cd9, 4 threads, about 7
minutes through global placement).

Synthesis left 114,189 cells, of which 58,454 were ABC buffers that the
floorplan stage removes: 55,726 standard cells and six SRAMs. The scan-replaced
cell area was 931,664 um2 and the SRAMs 577,600 um2, so the core at 52% is
2,902,429 um2. With the 3:2 die and a 20 um margin the die is
2136.96 um x 1424.64 um, and placement started at 52.17%. The floorplan check
passed with nothing failed, and the stitch gave eight core_clk chains of 946 to
949 flops and one cfg_clk chain of 70.

Lines from the detailed placement report::

    Sequential cell                        7659  486384.39
    Multi-Input combinational cell        41276  404072.32
    Total                                 64396 1579250.16

What limited timing
-------------------

Placed timing at the slow corner, ideal clocks, before ``repair_timing``:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack (ns)
     - Failing endpoints
   * - ``u_peak_select.peak_best_q``
     - -3.58
     - 26
   * - ``u_early_late_gate.integral_q``
     - -2.07
     - 24
   * - early-late ``advance_q``, ``delay_q``
     - -1.39
     - 2
   * - lane integrators ``mark_aq_q``, ``space_aq_q``
     - -1.32
     - 50
   * - lane integrators ``mark_ai_q``, ``space_ai_q``
     - -1.02
     - 54
   * - accumulate loop into ``sum_q``
     - -0.17
     - 30

The worst path has about 35 levels of logic: the decision's compare over all
lanes in one cycle. The early-late gate adds, saturates and compares in the
cycle of its decision, and the lane integrators add a product sum and the
accumulator in one cycle. These are RTL faults, not placement ones: the
decision has hundreds of cycles before the boundary that uses it, the gate has
four cycles before the next sample, and the lane four cycles per sample. The
accumulate loop into the SRAM port A data pins met in every lane, by +0.52 to
+1.07 ns, before the hold delays that the SRAM inputs will need. Hold was
-0.44 ns at the SRAM inputs, as the specification's margins predict.

The picture shows the six SRAMs in two columns of three and the cells spread
over both bands. With six lanes the plan's top row is empty, so band B is about
137 um taller than band A. Global placement reported a routing congestion
estimate of 1.08.

Fix
---

The decision, the early-late gate and the lane integrators are being
pipelined in the RTL, keeping every port cycle the same. Routing has not been
tried; the clock tree, routing and sign-off are not yet run.
