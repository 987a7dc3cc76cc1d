First full pass to GDS
======================

The first routed database was built from the trial placement of commit
14e2cd9, before the RTL was retimed, with the clock tree, routing and final
stages of commit d78f05f. The stages were run by hand on a copy of that
placement, with settings close to the committed ones (the committed
``route.tcl`` uses per-layer adjustments and diode-only antenna repair, which
this run did not). A whole ``signoff run`` was started on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Insertion / skew (ns)
   * - clock tree
     - -2.46
     - -299.4
     - +0.05
     -
     -
     - 2.939 / 1.294 on the placement estimate (fail)
   * - global route
     - -3.11
     - -870.4
     - -0.02
     - 0
     -
     - 1.674 / 0.504
   * - final, first extraction
     - -2.27
     - -264.9
     - -0.11
     -
     - 0
     - 1.422 / 0.639 (trunk and spines open)
   * - final, trunk and spines rerouted
     - -2.28
     - -266.5
     - -0.01
     -
     - 0
     - 1.670 / 0.467 (pass)

The clock structure holds the specification's limits: the project's clock tree
check reports ``core_clk insertion 1.670 ns (limit 2.7), skew 0.467 ns (limit
0.6) over 7601 sinks (7589 flops, 12 SRAM clock pins)``, with parasitics from
an OpenRCX extraction of the final layout. The first extraction showed the
trunk and both spines open in Metal5 after the global-route antenna repair had
added jumpers, although the detailed router reported no violation. Those three
nets were cleared and routed again, and ``route.tcl`` now repairs antennas with
diodes only.

Sign-off
--------

Of the checks that finished, lock, design, size, bench, placement, grid,
coverage, parasitics, corners, macros, constrained, sdc, exceptions, routing,
power, lvs, gatesim and mutants passed, and the static drop was 0.12% on VDD
and 0.11% on VSS against the 3% limit. The misses stand in ``signoff/pending``:
setup -2.47 ns from the RTL before retiming, fast-corner hold of -0.0096 ns on
three SRAM address pins, a tie cell driving 1,122 SRAM inputs (slew, structure
and equivalence), three antenna nets, four clock pins at 161 ps against 150,
and the crossing of a merged core-ready flag. DRC with the extra rules had not
finished. ``topmetal2`` passed with no shape on TopMetal2, and ``scan_shift``
failed on chain 0, whose port shared the tie net.

Next
----

Rebuild from the retimed RTL of commit 02ef7ea with the stitch fix, repair the
tie fan-out in the floorplan stage, and run the committed stages through make.
