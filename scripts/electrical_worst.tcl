# usage: ODB=DATABASE SPEF=FILE [SDC_FILE=FILE] openroad -exit -no_init scripts/electrical_worst.tcl

proc fail {text} {
  puts "electrical_worst: FAIL, $text"
  exit 1
}

set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/chubut_fhbb.func.sdc"}]
foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable $name"
  }
}
if {![file readable $sdc]} {
  fail "no readable constraints $sdc"
}

# slow corner, functional mode
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set scene [sta::cmd_scene]

# ten worst transitions at any pin
set slews {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0.5} {
    lappend slews [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  }
}
puts "ten worst transitions, slow corner (ns)"
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  puts [format "  %-60s %-22s %.3f" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}

# ten worst loads against the driver's limit; every limit of the kit is
# 0.3 pF or more, so nets under 0.15 pF are left out
set loads {}
set unchecked {}
foreach net [get_nets *] {
  if {[$net capacitance $scene max] <= 0.15e-12} continue
  # a port or an SRAM output has no capacitance limit to compare with
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  utl::redirectStringBegin
  report_check_types -max_capacitance -net $net -verbose -digits 4
  set log [utl::redirectStringEnd]
  set found [regexp -all -inline {Pin (\S+) [^\n]*\n\s*max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $log]
  # a net held constant by case analysis has no check
  if {![llength $found]} {
    lappend unchecked [get_full_name $net]
    continue
  }
  foreach {- pin limit value} $found {
    lappend loads [list [expr {$value / $limit}] $pin $value $limit]
  }
}
puts "ten worst loads, slow corner (pF)"
foreach item [lrange [lsort -real -decreasing -index 0 $loads] 0 9] {
  lassign $item share pin value limit
  puts [format "  %-60s %.4f of %.4f (%.1f%%)" $pin $value $limit [expr {100 * $share}]]
}
puts "electrical_worst: [llength $slews] pins over 0.5 ns, [llength $loads] drivers over 0.15 pF, [llength $unchecked] constant nets over 0.15 pF without a check ([lrange $unchecked 0 4])"
