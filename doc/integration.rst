Integration notes
=================

``chubut_fhbb`` is a flat hard macro for the modem chip's top level. This
note gives what the chip integrator needs beyond the interface specification.
Figures marked as planned are not yet measured on a routed database.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2172.96 um x 1448.64 um (3:2), core inset 20 um
   * - ``core_clk``
     - west edge, at the southwest corner
   * - ``adc_*``, ``hop_*``, ``core_rst_n``
     - west edge
   * - ``m_axis_*``
     - east edge
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - north edge
   * - ``scan_*``
     - south edge
   * - signal layers
     - Metal2 to Metal5 inside the macro; pins on Metal3 (east and west) and
       Metal4 (north and south)
   * - supply pins
     - ``VDD`` and ``VSS`` straps on TopMetal1 over the whole core
   * - TopMetal2
     - free for the chip; the macro draws nothing on it

Power
-----

The macro's supplies are its TopMetal1 straps. The chip's TopMetal2 straps
cross them, and the drop analysis feeds the grid at points that stand for
those crossings. The static drop limit of 3% per rail is the macro's own: at
the chip level the drop in the chip's grid adds to it, so the chip's share must
be budgeted separately.

Clocks and resets
-----------------

``core_clk`` (144 MHz) and ``cfg_clk`` (40 MHz) are asynchronous. The planned
core_clk insertion delay is at most 2.7 ns with at most 0.6 ns of skew at the
slow corner, to match the synthesizer's timing. Both resets are asynchronous,
active low and at least 100 ns long; the core reset must reach the macro while
``cfg_clk`` runs, so that the register port sees it. In scan mode both clocks
run at 25 MHz, ``scan_mode`` holds the clock gates on and bypasses the reset
synchronizers, and ``scan_en`` selects shift.

Timing views
------------

Port budgets are counted from the mean clock arrival at the macro's registers:
2.8 ns into the ADC inputs, 3.1 ns out on the hop command, 3.5 ns in and out on
the MAC stream, 10 ns on the register port against ``cfg_clk``, and 25% of the
period on the scan ports. The constraints are ``constraints/chubut_fhbb.func.sdc``
and ``constraints/chubut_fhbb.scan_shift.sdc``. The hand-off views (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF) are not yet built.
