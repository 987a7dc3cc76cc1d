# usage: ODB=DATABASE HEATMAP=CSV OUTLINES=TABLE QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/congestion_picture.tcl

foreach name {ODB HEATMAP OUTLINES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "congestion_picture: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "congestion_picture: FAIL, cannot read $::env(ODB)"
  exit 1
}

# the heat maps are filled only when the GUI is loaded, though nothing is shown
if {![gui::enabled]} {
  puts "congestion_picture: FAIL, run openroad with -gui"
  exit 1
}

# In GUI mode openroad neither stops on an error nor passes on an exit code,
# so every error is caught here and the caller reads the last line.
if {[catch {
  read_db $::env(ODB)

  # The router keeps its gcell usage only in memory, and a database holds
  # guides alone, so the placed design is routed again with the flow's settings.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set report [file rootname $::env(HEATMAP)].rpt
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report -verbose
  gui::dump_heatmap Routing $::env(HEATMAP)

  # die and macro outlines in um
  set block [ord::get_db_block]
  set units [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set table [open $::env(OUTLINES) w]
  set die [$block getDieArea]
  puts $table [join [list die [expr {[$die xMin] * $units}] [expr {[$die yMin] * $units}] \
    [expr {[$die xMax] * $units}] [expr {[$die yMax] * $units}]] \t]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $table [join [list [$inst getName] [expr {[$box xMin] * $units}] [expr {[$box yMin] * $units}] \
      [expr {[$box xMax] * $units}] [expr {[$box yMax] * $units}]] \t]
  }
  close $table
} message]} {
  puts "congestion_picture: FAIL, $message"
  exit 1
}
puts "congestion_picture: gcell usage written to $::env(HEATMAP)"
exit
