Trial of placement regions for the lanes
========================================

In the unit picture of release 1.0 part of lanes 0 and 1 sit in the north
band, across the middle SRAM rows from their own SRAMs, and lane 4 spreads
over the west half of the north band. 35 to 67% of a lane's cells lay nearer
another lane's SRAM. A trial gave every unit a placement region designed
from the data flow and judged it at placement, after the clock tree and at
global route. It was not adopted, and the flow has no regions.

Regions
-------

Lanes 0 to 3 filled band A whole, each column of it split between its two
lanes in proportion to their cell area. In band B the front end stood at the
west end above the ADC ports, the back end at the east end above the MAC
ports, the spine at the foot of the spine column with the register port above
it, and lanes 4 and 5 rose from their SRAMs. These were sized at 50% of their
placeable area. Band A came out at 56.7%, against 42% over all rows of the
core. The channels between the middle SRAM rows belonged to no region.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Density
   * - lane 0, 1, 2, 3
     - 7,876, 7,880, 7,848, 7,841
     - about 125,000 each
     - 57.2%, 56.3%, 56.3%, 57.2%
   * - lane 4, 5
     - 7,822, 7,845
     - about 125,000 each
     - 50.3%, 50.4%
   * - front end
     - 7,150
     - 93,133
     - 50.1%
   * - spine
     - 3,743
     - 67,552
     - 50.2%
   * - register port
     - 1,717
     - 57,633
     - 49.8%
   * - back end
     - 1,256
     - 25,607
     - 50.1%

A cell belonged to a unit by its name where synthesis kept one. Any other
gate took the unit of the nearest named cells that it drives, over nets of
up to 16 pins, so that an adder stays whole beside its register.

What the placers of this OpenROAD do
------------------------------------

Each of these was seen in the trial placements:

- A guide (``INCLUSIVE``) acts as a fence. Legalization moved all 2,285
  other cells out of a region of either type.
- The global placer uses a region's bounding box and counts no SRAM inside
  it as blocked (1,818 cells landed on SRAMs), so each region must be one
  rectangle clear of the SRAMs.
- It charges the channels' partial blockages to every region as fixed area
  (118,562 um2 each, GPL-0301), so they were taken out while it ran.
- With regions, timing-driven placement stopped in its virtual repair on the
  reset net (RSZ-2008, wire step options empty). The trial kept nets of over
  64 pins out of it, and its buffers could not be kept, because a buffer
  joins no region and legalization pushes it out.
- One target density serves every region, so it was raised to 0.78.
- The groups were dissolved after global placement, so that legalization and
  later repair place their buffers freely.

Results
-------

All runs started from release 1.0's power-grid database (the netlist of
c34f953), at 4 threads, through global route without detailed routing.
Run J is the control: the placer settings of the trial without regions.

.. list-table::
   :header-rows: 1

   * - WNS / TNS (ns), slow corner
     - Release 1.0
     - Regions, placer not timing-driven
     - Regions, final trial
     - No regions, trial's placer settings
   * - after placement
     - -0.11 / -0.12
     - -1.21 / -72.44
     - -0.81 / -31.84
     - -2.89 / -175.17
   * - after the clock tree
     - -0.28 / -3.19
     - -1.84 / -788.89
     - -1.24 / -217.42
     - stopped in repair
   * - global route, before repair
     - -0.52 / -27.45
     - -2.10 / -207.80
     - -1.61 / -195.30
     - not run

.. list-table::
   :header-rows: 1

   * - Placement figure
     - Release 1.0
     - Regions, final trial
   * - a lane's cells inside its own region
     - 37.0% (measured against the trial's rectangles)
     - 99.2%
   * - mean distance from a lane's cells to its SRAM
     - 264 to 485 um
     - 122 to 220 um
   * - a lane's cells nearer another lane's SRAM
     - 35 to 67%
     - 0 to 3%
   * - global route, 90th percentile of gcell usage
     - 76.7%
     - 83.3%
   * - gcells over 80%
     - 3,471
     - 5,726

The regions hold each lane beside its SRAM (``runs/images/regions_trial_3_5_place_dp.png``,
made on the trial's working tree), but timing is worse at every stage. The
control shows that most of the loss comes from placing without timing-driven
repair, which the regions forced, rather than from the regions themselves.
The worst paths of the trial lie inside the lanes (``dump_energy_q`` and the
ripple adders), on the dehop bus into the lanes (``coef_y*_q``), and after the
clock tree on the accumulate loop, where hold repair put delay cells.

Not tried: keeping the timing-driven placer's buffers by adding them to the
group of the region that they fall in, and doing the same before every later
legalization. The region script and its share report were not kept in the
flow.
