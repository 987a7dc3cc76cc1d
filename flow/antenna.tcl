# A diode that the router joins to its net above the violating layer leaves
# the violation in place, and later passes only add more diodes. The nets
# that still fail therefore lose their wires and are routed again, with the
# diodes of this pass, from their guides.
proc antenna_pass {report tag} {
  set block [ord::get_db_block]
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin 20 -diode_only
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antennas: [llength $names] nets routed again"
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(FLOW_DIR)/reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}
