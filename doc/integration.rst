Integration notes
=================

``chubut_fhbb`` is a flat hard macro of 2172.96 um by 1448.64 um for the top
level of the modem chip. Its signals use Metal1 to Metal5, its supply grid
ends in TopMetal1 straps over the whole core, and TopMetal2 is left to the
chip. The chip feeds the straps from its own TopMetal2 grid, brings
``core_clk`` in at the southwest corner and balances it against the block's
insertion delay, and times the block through its Liberty views at the three
corners below. What is seen at the ports is given in the interface
specification.

Views
-----

``make views`` writes the views into ``build/views/``. They are taken from the
flow's final database, ``build/flow/6_final.odb``, or from another run's with
``VIEWS_FROM=FOLDER`` and ``PARASITICS_FROM=FOLDER`` (the parasitics that
sign-off extracted from that database). ``build/views/sources.txt`` holds the
database's checksum, the commit of the scripts and the checksum of each view.

The hand-off is release 2.1, whose views come from one run of ``make
signoff`` from a clean checkout of commit 333b70d. Its final database has
the SHA-256 checksum
``89b9a65f60a4560279cb2e178ea82ad29d6a7d0c8437dcec9c1e57e2bc38ecbd``. It
adds to release 2.0 an antenna diode beside every SRAM input and every gate
behind an SRAM output, and two buffers at SRAM outputs, with the ports,
pins, supply grid and constraints unchanged. That run gave SIGNOFF PASS, and
each of the project's own scripts passed on it, ``make check-views`` among
them. The figures below were not read again from the release 2.1 views.

The figures below are those of release 2.0. It
is a new implementation from the RTL, in which the saturation flag
(``STATUS[7]``) that release 1.2 added to the routed database is part of the
sources. The views and figures come from one run of ``make signoff`` from a
clean checkout of commit 31e8cc4, whose final database has the SHA-256
checksum ``78da5491bd6a3ab50f6e5800897b76b197b4505ece86f5daf544bb1123e2ba8b``.
The parasitics are those that sign-off extracted from it under the block's
configuration (``signoff/chubut_fhbb.toml``, named ``chubut_fhbb``), and every
timing figure below was read with them. That run signed off the database.
It gave SIGNOFF PASS, and each of the project's own scripts passed on it,
among them the clock tree check (see Clocks), the scan shift simulation and
``make check-views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - From
   * - layout
     - ``chubut_fhbb.gds``
     - copy of the flow's ``6_final.gds``, the GDS that sign-off reads
     - release 2.0 database
   * - abstract
     - ``chubut_fhbb.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (``scripts/views/abstract.tcl``)
     - release 2.0 database
   * - timing models
     - ``chubut_fhbb_slow_1p08V_125C.lib``, ``chubut_fhbb_typ_1p20V_25C.lib``,
       ``chubut_fhbb_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one corner a session, finished by
       ``scripts/views/finish_liberty.py``
     - release 2.0 database and its sign-off parasitics
   * - netlist
     - ``chubut_fhbb.v``
     - copy of the flow's ``6_final.v``
     - release 2.0 database
   * - netlist with supplies, for the chip's LVS
     - ``chubut_fhbb.pg.v``
     - ``write_verilog -include_pwr_gnd`` without the fill cells
     - release 2.0 database
   * - parasitics
     - ``chubut_fhbb_slow_1p08V_125C.spef``, ``chubut_fhbb_typ_1p20V_25C.spef``,
       ``chubut_fhbb_fast_1p32V_m40C.spef``
     - sign-off's extraction (``signoff run --only parasitics``)
     - sign-off of the release 2.0 database (``chubut_fhbb``)
   * - constraints
     - ``chubut_fhbb.func.sdc``, ``chubut_fhbb.scan_shift.sdc``
     - ``scripts/views/write_sdc.py`` from the mode's constraints and flat
       timing at each corner
     - release 2.0 database and its sign-off parasitics

The slow corner is 1.08 V and 125 C, the typical corner 1.2 V and 25 C, and
the fast corner 1.32 V and -40 C, with the kit's fast SRAM view at -55 C,
which is the only fast view it has. Sign-off's extraction takes the slow
corner at maximum and the fast corner at minimum wire RC. By default ``make
views`` runs ``signoff run --only parasitics`` with the block's configuration
on the flow's database. ``make signoff`` instead names the parasitics folder
of its own sign-off run with ``PARASITICS_FROM``, and the release 2.0 views
were built that way, so their SPEF views are byte for byte sign-off's own
files. Their layout and netlist views are likewise equal to the flow's
``6_final.gds`` and ``6_final.v``.

The netlist with supplies is identical to the one that sign-off wrote for
its own LVS of the release 2.0 database. It leaves out only the fill cells,
which have no signal pin.

Outline and pins
----------------

The die is 2172.96 um by 1448.64 um with its origin at the southwest corner,
and the core is inset 20 um. Signal pins are 0.2 um wide and reach 0.72 um
into the die, on Metal3 on the west and east edges and on Metal4 on the north
and south edges. The abstract obstructs Metal1 to Metal5 and TopMetal1 over
the whole die and draws nothing on TopMetal2. The supply pins are the
TopMetal1 straps themselves, and they lie inside the TopMetal1 obstruction as
the signal pins lie inside theirs.

The table is generated from the abstract LEF by ``scripts/views/pin_table.py``
(``make pin-table``), and ``make check-views`` fails when it no longer matches
the LEF. Positions are the centre of the pin along its edge, from the die's
origin. The abstract of release 2.0 keeps the pins and straps of release
1.2, because the floorplan places every port and SRAM from a table written
from release 1.2's final database (``flow/floorplan_table.tsv``) and builds
the same supply grid. Each of the 106 signal pins of the LEF was also compared
with its shape in that table, and all are equal, so the table below is
unchanged.

.. pin table, written by scripts/views/pin_table.py from the abstract LEF (make pin-table)

.. csv-table::
   :header: Pin, Direction, Side, Layer, Position (um)

   ``core_clk``, in, west, Metal3, y = 22.68
   ``core_rst_n``, in, west, Metal3, y = 33.18
   ``adc_q[4]``, in, west, Metal3, y = 696.78
   ``hop_channel[2]``, out, west, Metal3, y = 698.88
   ``adc_i[5]``, in, west, Metal3, y = 700.98
   ``hop_channel[3]``, out, west, Metal3, y = 703.08
   ``adc_q[3]``, in, west, Metal3, y = 705.18
   ``adc_i[7]``, in, west, Metal3, y = 707.28
   ``adc_i[2]``, in, west, Metal3, y = 709.38
   ``hop_channel[4]``, out, west, Metal3, y = 711.48
   ``hop_channel[0]``, out, west, Metal3, y = 713.58
   ``adc_q[7]``, in, west, Metal3, y = 715.68
   ``adc_i[6]``, in, west, Metal3, y = 717.78
   ``adc_i[9]``, in, west, Metal3, y = 719.88
   ``adc_q[9]``, in, west, Metal3, y = 721.98
   ``adc_i[1]``, in, west, Metal3, y = 724.08
   ``adc_q[6]``, in, west, Metal3, y = 726.18
   ``adc_i[3]``, in, west, Metal3, y = 728.28
   ``adc_i[4]``, in, west, Metal3, y = 730.38
   ``hop_channel[5]``, out, west, Metal3, y = 732.48
   ``adc_q[1]``, in, west, Metal3, y = 734.58
   ``adc_i[8]``, in, west, Metal3, y = 736.68
   ``adc_q[0]``, in, west, Metal3, y = 738.78
   ``adc_q[5]``, in, west, Metal3, y = 740.88
   ``adc_q[2]``, in, west, Metal3, y = 742.98
   ``adc_q[8]``, in, west, Metal3, y = 745.08
   ``hop_channel[1]``, out, west, Metal3, y = 747.18
   ``adc_valid``, in, west, Metal3, y = 749.28
   ``hop_strobe``, out, west, Metal3, y = 751.38
   ``adc_i[0]``, in, west, Metal3, y = 753.48
   ``reg_wdata[6]``, in, north, Metal4, x = 1033.92
   ``reg_rdata[9]``, out, north, Metal4, x = 1036.32
   ``reg_wdata[4]``, in, north, Metal4, x = 1038.72
   ``reg_rdata[2]``, out, north, Metal4, x = 1041.12
   ``reg_addr[4]``, in, north, Metal4, x = 1043.52
   ``reg_wdata[5]``, in, north, Metal4, x = 1045.92
   ``reg_wdata[10]``, in, north, Metal4, x = 1048.32
   ``reg_rdata[1]``, out, north, Metal4, x = 1050.72
   ``reg_rdata[11]``, out, north, Metal4, x = 1053.12
   ``reg_addr[5]``, in, north, Metal4, x = 1055.52
   ``reg_addr[0]``, in, north, Metal4, x = 1057.92
   ``reg_wdata[9]``, in, north, Metal4, x = 1060.32
   ``reg_wdata[13]``, in, north, Metal4, x = 1062.72
   ``reg_wdata[1]``, in, north, Metal4, x = 1065.12
   ``reg_wdata[12]``, in, north, Metal4, x = 1067.52
   ``reg_req``, in, north, Metal4, x = 1069.92
   ``reg_rdata[6]``, out, north, Metal4, x = 1072.32
   ``cfg_rst_n``, in, north, Metal4, x = 1074.72
   ``reg_rdata[13]``, out, north, Metal4, x = 1077.12
   ``reg_rdata[0]``, out, north, Metal4, x = 1079.52
   ``reg_wdata[11]``, in, north, Metal4, x = 1081.92
   ``reg_wdata[14]``, in, north, Metal4, x = 1084.32
   ``reg_rdata[10]``, out, north, Metal4, x = 1086.72
   ``reg_ack``, out, north, Metal4, x = 1089.12
   ``reg_addr[1]``, in, north, Metal4, x = 1091.52
   ``reg_addr[2]``, in, north, Metal4, x = 1093.92
   ``reg_addr[3]``, in, north, Metal4, x = 1096.32
   ``reg_wdata[0]``, in, north, Metal4, x = 1098.72
   ``reg_addr[6]``, in, north, Metal4, x = 1101.12
   ``reg_addr[7]``, in, north, Metal4, x = 1103.52
   ``reg_wdata[2]``, in, north, Metal4, x = 1105.92
   ``reg_rdata[8]``, out, north, Metal4, x = 1108.32
   ``reg_rdata[12]``, out, north, Metal4, x = 1110.72
   ``reg_rdata[14]``, out, north, Metal4, x = 1113.12
   ``reg_rdata[15]``, out, north, Metal4, x = 1115.52
   ``reg_rdata[5]``, out, north, Metal4, x = 1117.92
   ``reg_rdata[3]``, out, north, Metal4, x = 1120.32
   ``reg_rdata[4]``, out, north, Metal4, x = 1122.72
   ``reg_rdata[7]``, out, north, Metal4, x = 1125.12
   ``reg_wdata[15]``, in, north, Metal4, x = 1127.52
   ``reg_we``, in, north, Metal4, x = 1129.92
   ``reg_wdata[8]``, in, north, Metal4, x = 1132.32
   ``reg_wdata[3]``, in, north, Metal4, x = 1134.72
   ``reg_wdata[7]``, in, north, Metal4, x = 1137.12
   ``cfg_clk``, in, north, Metal4, x = 1139.52
   ``m_axis_tdata[0]``, out, east, Metal3, y = 713.58
   ``m_axis_tready``, in, east, Metal3, y = 715.68
   ``m_axis_tdata[6]``, out, east, Metal3, y = 717.78
   ``m_axis_tvalid``, out, east, Metal3, y = 719.88
   ``m_axis_tdata[4]``, out, east, Metal3, y = 721.98
   ``m_axis_tlast``, out, east, Metal3, y = 724.08
   ``m_axis_tdata[3]``, out, east, Metal3, y = 726.18
   ``m_axis_tdata[5]``, out, east, Metal3, y = 728.28
   ``m_axis_tdata[1]``, out, east, Metal3, y = 730.38
   ``m_axis_tdata[7]``, out, east, Metal3, y = 732.48
   ``m_axis_tdata[2]``, out, east, Metal3, y = 734.58
   ``scan_en``, in, south, Metal4, x = 873.12
   ``scan_in[0]``, in, south, Metal4, x = 875.52
   ``scan_in[1]``, in, south, Metal4, x = 877.92
   ``scan_in[2]``, in, south, Metal4, x = 880.32
   ``scan_in[3]``, in, south, Metal4, x = 882.72
   ``scan_in[4]``, in, south, Metal4, x = 885.12
   ``scan_in[5]``, in, south, Metal4, x = 887.52
   ``scan_in[6]``, in, south, Metal4, x = 889.92
   ``scan_in[7]``, in, south, Metal4, x = 892.32
   ``scan_in[8]``, in, south, Metal4, x = 894.72
   ``scan_out[0]``, out, south, Metal4, x = 897.12
   ``scan_out[1]``, out, south, Metal4, x = 899.52
   ``scan_out[2]``, out, south, Metal4, x = 901.92
   ``scan_out[3]``, out, south, Metal4, x = 904.32
   ``scan_out[4]``, out, south, Metal4, x = 906.72
   ``scan_out[5]``, out, south, Metal4, x = 909.12
   ``scan_out[6]``, out, south, Metal4, x = 911.52
   ``scan_out[7]``, out, south, Metal4, x = 913.92
   ``scan_out[8]``, out, south, Metal4, x = 916.32
   ``scan_mode``, in, south, Metal4, x = 1086.72

``VDD`` is 28 vertical straps on TopMetal1, 2.2 um wide, centred from x = 71.56 to 2112.76 um at a pitch of 75.60 um.

``VSS`` is 29 vertical straps on TopMetal1, 2.2 um wide, centred from x = 33.76 to 2150.56 um at a pitch of 75.60 um.

.. end of the pin table

Power
-----

The block is fed only through its TopMetal1 straps. The chip's TopMetal2
straps run east to west across the block, one of each rail at least every
150 um, and each joins every TopMetal1 strap of its rail where it crosses it.
The drop analysis assumed that. It fed each rail at 252 points, at
y = 97.68 + 150 j um (j = 0 to 8) on 28 straps of the rail, as the sign-off
configuration lists them under its power sources. These are every ``VDD``
strap and every ``VSS`` strap but the easternmost, at x = 2150.56 um, which
the chip may feed as well. The chip's straps of the two rails sit apart in y
by a strap's width and spacing, which moves the feed points that far.

Two TopMetal2 lines that run side by side for more than 50 um must be 5 um
apart where one of them is wider than 5 um (the kit's rule TM2.bR). This
holds for the chip's straps and rings over and around the block, so a VDD and
a VSS strap that cross the block side by side need 5 um between them if
either is wider than 5 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - At
   * - ``VDD``
     - 1.54 mV (0.13%)
     - ``input22268``, (23.5, 896.4) um
   * - ``VSS``
     - 0.97 mV (0.08%)
     - ``_178534_``, (95.2, 884.3) um

The figures are sign-off's ``ir`` check of the release 2.0 database, at the
typical corner and 1.2 V, with the 80.1 mW that its ``power`` check found over
the bench's sustained workload, about 67 mA. The worst ``VDD`` drop is shared
by 8 cells of one row near the west edge at y = 896 um, and the table names
one of them. The specification's limit of 3% per rail counts from the chip's
supply to the cells, and the block's drop adds to the drop of the chip's grid
at the feed points. The block's share is 0.3% of each rail, which covers its
measured drop, so the chip's grid must hold its own drop at every feed point
over the block to 2.7%. A later database must be measured again against that
share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - west edge, southwest corner
     - 6.944 ns (144 MHz)
     - everything but the cfg side of the register port
   * - ``cfg_clk``
     - north edge
     - 25 ns (40 MHz)
     - the cfg side of the register port, asynchronous to ``core_clk``

Every port budget counts from the mean clock arrival at the block's
registers, and the chip balances its clock against that mean. The mean is
taken as sign-off takes it, midway between early and late arrival and
averaged over the registers of the clock. The early and late arrivals are
those of the register nearest the mean, which the budgets use as their
reference. Latest and earliest sink are late arrivals over all 8,128 sinks of
``core_clk`` (8,116 flip-flops and the 12 SRAM clock pins). Every figure
counts from the clock edge at the port through the ``sg13g2_buf_4`` that
drives it, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean (early, late)
     - ``core_clk`` latest sink
     - ``core_clk`` earliest sink
     - ``core_clk`` skew
     - ``cfg_clk`` mean (early, late)
   * - slow
     - 1.706 ns (1.621, 1.791)
     - 2.016 ns
     - 1.558 ns
     - 0.458 ns
     - 0.504 ns (0.479, 0.530)
   * - typical
     - 1.124 ns (1.068, 1.180)
     - 1.337 ns
     - 1.012 ns
     - 0.325 ns
     - 0.313 ns (0.297, 0.328)
   * - fast
     - 0.787 ns (0.748, 0.826)
     - 0.937 ns
     - 0.699 ns
     - 0.238 ns
     - 0.206 ns (0.196, 0.217)

The means come from the flat timing that ``make views`` runs at each corner
(``scripts/views/boundary.tcl``) and equal sign-off's ``clock_latency_ns`` at
the slow corner. The sinks come from ``scripts/clock_tree_check.tcl`` on the
release 2.0 database with sign-off's parasitics and the libraries of each
corner. The skew is computed from the unrounded arrivals. Against the
specification's limits at the slow corner, the insertion of 2.016 ns is within
2.7 ns and the skew of 0.458 ns is within 0.6 ns, so
``scripts/clock_tree_check.tcl`` passes.

The chip's clock must reach the block's ``core_clk`` pin earlier than the
registers that exchange data with the block, by the mean insertion of the
corner (1.706 ns at the slow corner). The Liberty views also carry the
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``, without
derates, from the earliest and latest register: 1.460 and 1.896 ns at the
slow corner, 0.949 and 1.258 ns at the typical corner, 0.656 and 0.882 ns at
the fast corner. A tree builder that balances against the latest of these
runs the block's registers about 0.19 ns early against the budgets at the
slow corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Shortest assertion
     - Release
   * - ``core_rst_n``
     - ``core_clk``
     - 100 ns
     - through a two-flop ``reset_sync`` on ``core_clk``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 100 ns
     - through a two-flop ``reset_sync`` on ``cfg_clk``

Both resets are active low and asserted asynchronously. They may be asserted
together or apart, in either order, and released in either order. Each is
released by edges of its own clock, so that clock must run when the reset
rises. The core reset's 100 ns covers its two-stage synchronizer with margin,
and it also clears the register port's cfg-side copy of the core-ready flag
at once. After the core reset rises the block clears its SRAMs for 256
cycles, accepts a sample at the third rising edge at the earliest and
acknowledges a register access only once the core is ready.

The reset ports have no arc in the Liberty views. The constraints bound each
from its port to its synchronizer, and the core reset also to that flag, to
one period of its domain, with the clock latency left out. In ``scan_mode``
the synchronizers are bypassed and the reset ports reach every flip-flop but
the 41 that take no reset. These are the register port's held request fields
and read data, which a cfg reset must not change while the core may still
serve the request.

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched by location
after placement, and none mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input, output
     - Clock
     - Flip-flops
   * - 0 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - ``core_clk``
     - 1,015 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 1,011
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 70

To shift, ``scan_mode`` and ``scan_en`` are held high and both clocks run at
40 ns (25 MHz). ``scan_mode`` forces every clock gate on and passes the reset
ports straight to the flip-flops, so both resets must stay high while
shifting. ``scripts/scan_shift.sh`` shifted all nine chains of the release
2.0 database with both clocks in phase and found every chain's length and
data (8,186 scan flip-flops). Scan ports have a budget of 25% of the
40 ns period, in and out, against the mean arrival of the chain's clock, and
the ``scan_shift`` constraints carry the insertion at each corner as the
functional ones do. ``scan_en`` has the same budget in the ``scan_shift``
constraints, against the mean arrival of ``core_clk``, and is timed to the
scan-enable pin of every flip-flop in both domains. Sign-off gives it
23.261 ns of setup slack at the slow corner and 0.455 ns of hold slack at the
fast corner. In functional operation ``scan_en`` and ``scan_mode``
are held low. ``scan_out[k]`` then shows the last flip-flop of its chain and
toggles with it.

Port budgets
------------

The budgets are the interface specification's, given in its Ports section.
They count from the mean clock arrival at the block's registers. Counted
from the clock edge at the block's pin, an input budget grows by the
insertion and an output budget shrinks by it. The integration constraints
write them so, with the late insertion in setup and the early one in hold.
At the slow corner the ADC samples must therefore arrive at the pins within
2.8 + 1.791 = 4.591 ns of the ``core_clk`` edge at the block's pin.

The slacks below are flat timing of the release 2.0 database as sign-off
times it (the functional constraints on sign-off's parasitics, one corner a
session), from ``scripts/check_views.py`` (``make check-views``) on the
release 2.0 views. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. Setup is worst at the slow corner and hold at the fast corner
for every interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Worst setup slack, slow
     - Worst hold slack, fast
   * - ADC samples in (``adc_*``)
     - ``core_clk``
     - 2.8 ns
     - 2.275 ns (``adc_valid``)
     - 0.085 ns (``adc_q[2]``)
   * - hop command out (``hop_*``)
     - ``core_clk``
     - 3.1 ns
     - 1.990 ns (``hop_channel[2]``)
     - 0.242 ns (``hop_channel[5]``)
   * - MAC stream in (``m_axis_tready``)
     - ``core_clk``
     - 3.5 ns
     - 0.179 ns
     - 0.189 ns
   * - MAC stream out
     - ``core_clk``
     - 3.5 ns
     - 1.695 ns (``m_axis_tdata[4]``)
     - 0.226 ns (``m_axis_tdata[3]``)
   * - register port in
     - ``cfg_clk``
     - 10 ns
     - 12.508 ns (``reg_req``)
     - 0.139 ns (``reg_we``)
   * - register port out
     - ``cfg_clk``
     - 10 ns
     - 13.705 ns (``reg_rdata[3]``)
     - 0.201 ns (``reg_rdata[6]``)
   * - scan in, functional mode
     - chain's clock
     - 25% of the period
     - 3.571 ns (``scan_in[4]``)
     - 0.038 ns (``scan_in[1]``)
   * - scan out, functional mode
     - chain's clock
     - 25% of the period
     - 3.327 ns (``scan_out[3]``)
     - 0.262 ns (``scan_out[2]``)

Timing views
------------

The Liberty views model the functional mode, one corner each, and must be
read one corner a session. They are written by ``write_timing_model`` in a
session with only that corner's libraries and parasitics, from the functional
constraints without ``set_driving_cell``, which would count the driving
cell's delay into every arc. Each input gets instead the slew that
``sg13g2_buf_4`` gives it in flat timing.

``write_timing_model`` leaves out the timing derates. The setup and hold
values are therefore replaced by the margins of the same checks measured in
flat timing with the block's 5% derates, from the block's pins and without
clock uncertainty. The clock-to-output tables stay without derates, indexed by
the load from 1 fF to 1.2 pF, and take the chip's derate like any other cell.
The reset inputs carry no arc, and ``scan_en`` and ``scan_mode`` none, as they
are held low in this mode. An input's capacitance includes the block's own
wire from the pin to its first cell, up to 47 fF on ``adc_q[3]``. The
area is the die's, and the leakage is that of the whole block at the corner:
71.0 uW slow, 15.5 uW typical and 34.5 uW fast. The views carry no internal
power, and the block's power over the sustained workload is 80.1 mW at the
typical corner. ``VDD`` and ``VSS`` are supply pins.

The integration constraints are the block's own for each mode with the budgets
counted from the clock edge at the port. They source no other file. The
insertion of both clocks at the three corners stands near the top, and a
session selects its corner with ``set corner slow``, ``typ`` or ``fast``
before reading them (slow when unset). Like the block's own, they set a
design-wide transition limit of 1.39 ns, a fifth of the ``core_clk`` period,
which applies to whatever design is current when they are read. The register
port's crossings inside the block are applied only where the block's netlist
is loaded, so the same file serves the block read through its Liberty view.

``make check-views`` reads each Liberty view with the abstract LEF into a
wrapper that has the block's ports, applies the functional integration
constraints, and compares the setup and hold slack of all 100 ports that have
a budget with flat timing of the block. The tolerance is 0.05 ns, because the
model's lumped pin capacitance loads the boundary driver more than the routed
net does in flat timing. It also times the block's netlist with each
integration constraint file alone, which must give the slack of the block's
own constraints within 0.001 ns in both modes. Besides timing it compares the
ports, directions and widths of the RTL top, both netlists, the LEF and each
Liberty view, holds the LEF to the frozen die, the floorplan's pin sides and
layers, the obstructions and the supply pins, reads the GDS's top cell and
TopMetal2, and compares the pin table above with the LEF. It runs four
single-threaded sessions at a time.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, views against flat
     - Views optimistic by at most
   * - slow
     - 0.041 ns (hold of ``reg_addr[6]``, pessimistic)
     - 0.036 ns (setup of ``reg_addr[6]``)
   * - typical
     - 0.024 ns
     - 0.021 ns
   * - fast
     - 0.015 ns
     - 0.013 ns

The table is from ``scripts/check_views.py`` on the release 2.0 views, as
``make check-views`` ran it in the run above. The check passed, and the
integration constraints gave the block's own slack to within 0.0001 ns in both
modes at every corner. The script is unchanged since release 1.2, on whose
views it was seen to fail, as it should, when run at the slow corner alone on
copies with one fault each: a LEF with a height of 1500 um, a slow Liberty
view without ``adc_valid``, a slow view with the setup and hold values of
``write_timing_model`` left without derates (up to 0.172 ns more slack than
flat timing), and functional constraints with the late slow insertion of
``core_clk`` 0.05 ns too large.

Not covered
-----------

The views have not been through a chip flow, a chip-level DRC or LVS. There is
no Liberty view of the ``scan_shift`` mode, whose timing needs the netlist,
the parasitics and the ``scan_shift`` constraints. The drop and power figures
are at the typical corner only.

What the integrator must not do
-------------------------------

- Draw or route on Metal1 to Metal5 or TopMetal1 over the block.
- Feed the block from its edge only, or at a pitch over 150 um, without a new
  drop analysis.
- Run TopMetal2 lines side by side for over 50 um at less than 5 um apart
  where one is wider than 5 um, in straps and rings too.
- Take more than 2.7% of either rail in its own grid at the feed points over
  the block.
- Balance ``core_clk`` against anything but the mean insertion of the corner.
- Derate the setup and hold values of the Liberty views, which already carry
  the block's derates, or load two corners of them in one session.
- Release a reset with its clock stopped, or assert one for less than 100 ns.
- Leave ``scan_en`` or ``scan_mode`` high or floating in functional
  operation, or rely on ``scan_out`` being constant there.
