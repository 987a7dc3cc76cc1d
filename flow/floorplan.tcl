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

# outline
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

# The ports and SRAMs are placed where release 1.2 placed them, so that the
# chip's floorplan stays as it is. Columns derived from register area moved
# by a site whenever a few registers came or went.
set table {}
set file [open flow/floorplan_table.tsv]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {!($kind eq "port" && [llength $fields] == 7) && !($kind eq "sram" && [llength $fields] == 5)} {
    error "floorplan table: cannot read \"$line\""
  }
  dict set table $kind [lindex $fields 1] [lrange $fields 2 end]
}
close $file

# a port or SRAM missing from the table stops the floorplan, as does a stale row
set sram_master [[ord::get_db] findMaster $::env(SRAM)]
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set ports [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set port
}]
set faults {}
foreach {kind objects} [list port $ports sram $srams] {
  set names [lmap object $objects { $object getName }]
  foreach name $names {
    if {![dict exists $table $kind $name]} {
      lappend faults "$kind $name is not in the table"
    }
  }
  foreach name [dict keys [dict get $table $kind]] {
    if {$name ni $names} {
      lappend faults "$kind $name of the table is not in the netlist"
    }
  }
}
if {[llength $faults]} {
  error "floorplan table: [llength $faults] differences, [lrange $faults 0 4]"
}

# SRAMs
foreach inst $srams {
  if {[$inst getMaster] ne $sram_master} {
    error "floorplan: [$inst getName] is a [[$inst getMaster] getName]"
  }
  lassign [dict get $table sram [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# keep-outs
cut_rows -halo_width_x $::env(MACRO_EDGE_HALO) -halo_width_y $::env(MACRO_PIN_HALO)

# every path between band A and band B runs up the west strip, the spine or
# the east strip beside the middle SRAM rows, since the SRAMs block Metal1 to
# Metal4. Those three channels are held to a partial density.
set column_x0 [lsort -real -unique [lmap inst $srams { expr {[[$inst getBBox] xMin] / double($dbu)} }]]
set column_x1 [lsort -real -unique [lmap inst $srams { expr {[[$inst getBBox] xMax] / double($dbu)} }]]
if {[llength $column_x0] != 2 || [llength $column_x1] != 2} {
  error "floorplan: the SRAMs stand in [llength $column_x0] columns, not two"
}
set middle_y0 {}
set middle_y1 {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    lappend middle_y0 [expr {[$box yMin] / double($dbu)}]
  }
  if {[$box yMax] != [$core yMax]} {
    lappend middle_y1 [expr {[$box yMax] / double($dbu)}]
  }
}
set channel_y0 [tcl::mathfunc::min {*}$middle_y0]
set channel_y1 [tcl::mathfunc::max {*}$middle_y1]
set halo $::env(MACRO_EDGE_HALO)
set channels [list \
  [list $core_x0 [expr {[lindex $column_x0 0] - $halo}]] \
  [list [expr {[lindex $column_x1 0] + $halo}] [expr {[lindex $column_x0 1] - $halo}]] \
  [list [expr {[lindex $column_x1 1] + $halo}] $core_x1]]
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 $channel_y0 $x1 $channel_y1] -max_density $::env(CHANNEL_DENSITY)
}

# pins, each on its own layer and shape
foreach port $ports {
  lassign [dict get $table port [$port getName]] layer x0 y0 x1 y1
  set center [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  place_pin -pin_name [$port getName] -layer $layer -location $center -pin_size $size
}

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
