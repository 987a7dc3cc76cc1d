# usage: ODB=DATABASE SPEF=FILE LIBS="..." BOUNDARY=FILE NAME=LIBRARY OUT=FILE.lib
#   openroad -exit -no_init scripts/views/timing_model.tcl

proc fail {text} {
  puts "timing_model: FAIL, $text"
  exit 1
}

foreach name {ODB SPEF LIBS BOUNDARY NAME OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(SPEF) $::env(LIBS) $::env(BOUNDARY)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# one corner only, or the fast view takes the slow clock-to-output
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# every net with a load must carry parasitics of this database
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}
set missing {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics in $::env(SPEF), for example [lindex $missing 0]"
}

# The driving cell would be counted into every arc, so the inputs get the
# slew that it gives instead.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source [file normalize constraints/chubut_fhbb.func.sdc]
set_propagated_clock [all_clocks]
set transitions 0
set boundary [open $::env(BOUNDARY)]
while {[gets $boundary line] >= 0} {
  lassign [split $line \t] kind port side edge slew
  if {$kind ne "slew"} continue
  set_input_transition -$side -$edge $slew [get_ports $port]
  incr transitions
}
close $boundary
if {$transitions != 4 * [llength [get_ports * -filter "direction == input"]]} {
  fail "$transitions input transitions in $::env(BOUNDARY)"
}
read_spef $::env(SPEF)

write_timing_model -library_name $::env(NAME) -cell_name chubut_fhbb $::env(OUT)

# leakage and die area for the finished view
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  fail "cannot read report_power"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set side [open [file rootname $::env(OUT)].tsv w]
puts $side [join [list leakage_w $leakage] \t]
puts $side [join [list die_um [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \t]
close $side
puts "timing_model: $::env(NAME) written to $::env(OUT), leakage $leakage W"
