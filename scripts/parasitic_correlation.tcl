# usage: CORRELATION_SIDE=signoff|flow CORRELATION_DIR=DIR FINAL_ODB=FILE SLOW_SPEF=FILE FAST_SPEF=FILE
#   GRT_ODB=FILE [LAYER_RC=FILE] [CORRELATION_TAG=NAME] [NET_COUNT=200] openroad -exit -no_init scripts/parasitic_correlation.tcl

source flow/load.tcl

proc fail {text} {
  puts "correlation: FAIL, $text"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
  return $::env($name)
}

# a warning while a file is read means an object left out of the analysis
proc quiet {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  set faults [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $log]
  if {$failed || [llength $faults]} {
    fail "[lindex $args 0]: [expr {$failed ? $message : [lindex $faults 0]}]"
  }
}

set side $::env(CORRELATION_SIDE)
set directory $::env(CORRELATION_DIR)
file mkdir $directory
set count [expr {[info exists ::env(NET_COUNT)] ? $::env(NET_COUNT) : 200}]
set ::clock_tree_built 1

if {$side eq "signoff"} {
  set tag signoff
  quiet read_db [input FINAL_ODB]
  set ::env(SIGNOFF_MODE) func
  quiet read_sdc $::env(SDC_FILE)
  quiet read_spef -corner slow [input SLOW_SPEF]
  quiet read_spef -corner fast [input FAST_SPEF]

  # nets of the worst setup paths at the slow corner, in order of slack
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set pins [lmap point [get_property $path_end points] {get_property $point pin}]
    foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
      if {[get_property $driver is_port] || [get_property $load is_port]} continue
      if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
      set net [get_full_name [get_nets -of_objects $load]]
      if {[dict exists $nets $net] || [dict size $nets] >= $count} continue
      dict set nets $net [list [get_full_name $driver] [get_full_name $load] [get_property $path_end slack]]
    }
  }
  if {[dict size $nets] < $count} {
    fail "only [dict size $nets] nets found on the worst paths"
  }
  set table [open $directory/nets.tsv w]
  dict for {net fields} $nets {
    puts $table [join [list $net {*}$fields] \t]
  }
  close $table
  report_wire_length -net * -detailed_route -verbose -file $directory/signoff_lengths.csv
} elseif {$side eq "flow"} {
  set tag [expr {[info exists ::env(CORRELATION_TAG)] ? $::env(CORRELATION_TAG) : "flow"}]
  set ::env(FLOW_DIR) [file dirname [input GRT_ODB]]
  load_database [file tail $::env(GRT_ODB)]

  # Both sides are timed in sign-off's functional mode, so that only the
  # parasitics differ. The flow itself leaves scan_en and scan_mode free.
  set ::env(SIGNOFF_MODE) func
  read_constraints
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source [input LAYER_RC]
  }

  # as the flow does after global route
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -global_routing -spef_file $directory/$tag.spef
  report_wire_length -net * -global_route -verbose -file $directory/flow_lengths.csv

  if {![file readable $directory/nets.tsv]} {
    fail "no $directory/nets.tsv, which the sign-off side writes"
  }
  set nets {}
  set table [open $directory/nets.tsv]
  foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] net driver load
    dict set nets $net [list $driver $load]
  }
  close $table
} else {
  fail "CORRELATION_SIDE must be signoff or flow"
}

# setup slack of every endpoint at each corner
foreach corner {slow fast} {
  set table [open $directory/$tag.$corner.endpoints w]
  foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    puts $table "[get_full_name [get_property $path_end endpoint]]\t[get_property $path_end slack]"
  }
  close $table
}

# one path through each net at each corner; a net that this database lacks
# is listed as missing
set missing [open $directory/$tag.missing w]
foreach corner {slow fast} {
  set report $directory/$tag.$corner.json
  close [open $report w]
  dict for {net fields} $nets {
    lassign $fields driver load
    set driver_pin [get_pins -quiet $driver]
    set load_pin [get_pins -quiet $load]
    if {$driver_pin eq "" || $load_pin eq ""} {
      if {$corner eq "slow"} {
        puts $missing $net
      }
      continue
    }
    report_checks -path_delay max -corner $corner -through $driver_pin -through $load_pin \
      -fields {slew cap input_pin} -format json >> $report
  }
}
close $missing
puts "correlation: $side side written to $directory"
