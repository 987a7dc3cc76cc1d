source flow/load.tcl

load_database 2_1_scan_replace.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# cell and macro area of the scan-replaced netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# column widths
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.2f%% of the core" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

set sram_master [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# the west, spine and east strips share the width left beside the two SRAM
# columns in proportion to the register area of the units that they hold.
foreach strip {west spine east} {
  set strip_area($strip) 0.0
}
foreach register [all_registers -cells -edge_triggered] {
  set name [get_full_name $register]
  if {[string match gen_lane* $name]} continue
  set strip spine
  foreach unit $::env(WEST_UNITS) {
    if {[string match $unit.* $name]} {
      set strip west
    }
  }
  foreach unit $::env(EAST_UNITS) {
    if {[string match $unit.* $name]} {
      set strip east
    }
  }
  set master [[sta::sta_to_db_inst $register] getMaster]
  set strip_area($strip) [expr {$strip_area($strip) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free [expr {$core_x1 - $core_x0 - 2 * $sram_width}]
set share_total [expr {$strip_area(west) + $strip_area(spine) + $strip_area(east)}]
foreach strip {west spine east} {
  set strip_width($strip) [expr {max($::env(MIN_STRIP_WIDTH), $free * $strip_area($strip) / $share_total)}]
}
set spare [expr {$strip_width(west) + $strip_width(spine) + $strip_width(east) - $free}]
set strip_width(spine) [expr {$strip_width(spine) - $spare}]
foreach strip {west spine east} {
  puts [format "floorplan: %s strip %.1f um for %.0f um2 of registers" $strip $strip_width($strip) $strip_area($strip)]
}

set column_x(0) [expr {floor(($core_x0 + $strip_width(west)) / $site_width) * $site_width}]
set column_x(1) [expr {floor(($column_x(0) + $sram_width + $strip_width(spine)) / $site_width) * $site_width}]

# SRAM rows
set middle [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]
set row_y(0) $core_y0
# Rows 1 and 2 stand back to back with a gap between them: abutted, the
# SRAMs' edge shapes broke Metal2 and n-well spacing (M2.b, NW.b1) along the
# whole seam.
set half_gap [expr {round($::env(SRAM_ROW_GAP) / 2.0 / $row_height) * $row_height}]
set row_y(1) [expr {$middle - $half_gap - $sram_height}]
set row_y(2) [expr {$middle + $half_gap}]
set row_y(3) [expr {$core_y1 - $sram_height}]

# lanes 0 to 3 take rows 0 and 1, lane k in column (k / 2) % 2. With eight
# lanes, lanes 4 to 7 repeat that in rows 2 and 3. With six, row 3 is left
# out and lanes 4 and 5 share row 2. SRAMs of even rows face their pins up
# (MX) and those of odd rows down (R0), so each pair faces the logic band
# between them.
set srams [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set inst
}]
set lanes [llength $srams]
foreach inst $srams {
  regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {$lane < 4 || $lanes == 8} {
    set column [expr {($lane / 2) % 2}]
    set row [expr {2 * ($lane / 4) + $lane % 2}]
  } else {
    set column [expr {$lane - 4}]
    set row 2
  }
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# keep-outs
cut_rows -halo_width_x $::env(MACRO_EDGE_HALO) -halo_width_y $::env(MACRO_PIN_HALO)

# every path between band A and band B runs up the west strip, the spine or
# the east strip beside the middle SRAM rows, since the SRAMs block Metal1 to
# Metal4. Those three channels are held to a partial density.
set channel_y0 $row_y(1)
set channel_y1 [expr {$row_y(2) + $sram_height}]
set halo $::env(MACRO_EDGE_HALO)
set channels [list \
  [list $core_x0 [expr {$column_x(0) - $halo}]] \
  [list [expr {$column_x(0) + $sram_width + $halo}] [expr {$column_x(1) - $halo}]] \
  [list [expr {$column_x(1) + $sram_width + $halo}] $core_x1]]
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 $channel_y0 $x1 $channel_y1] -max_density $::env(CHANNEL_DENSITY)
}

# pins
set band_a_y0 [expr {$row_y(0) + $sram_height}]
set band_b_y1 $row_y(3)
set spine_x0 [expr {$column_x(0) + $sram_width}]
set spine_x1 $column_x(1)

place_pin -pin_name core_clk -layer $::env(IO_PLACER_H) -location [list 0 $core_y0] -force_to_die_boundary
set west_low [expr {$core_y0 + 2 * $row_height}]
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region left:$west_low-[expr {$west_low + $row_height}]
set_io_pin_constraint -pin_names [get_ports {adc_* hop_*}] -region left:$channel_y0-$channel_y1
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$channel_y0-$channel_y1
set_io_pin_constraint -pin_names [get_ports {cfg_* reg_*}] -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$spine_x0-$spine_x1
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2

# one tie cell for each constant pin, placed beside its load: a shared tie
# cell drove every SRAM's constant inputs over the slew limit.
foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) tie_cell tie_port
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_port
}

# the new tie cells land beside the SRAM pins, where the rows are cut, so
# they are left to global placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} {
    $inst setPlacementStatus NONE
  }
}

check_constraints 1
report_design_area
write_db $::env(FLOW_DIR)/2_2_floorplan.odb
