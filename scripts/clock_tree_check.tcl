# usage: ODB=DATABASE [SPEF=FILE] [MAX_INSERTION_NS=2.7] [MAX_SKEW_NS=0.6] openroad -exit -no_init scripts/clock_tree_check.tcl

proc fail {text} {
  puts "clock_tree: FAIL, $text"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the specification's limits at the slow corner
set max_insertion [env_or MAX_INSERTION_NS 2.7]
set max_skew [env_or MAX_SKEW_NS 0.6]
set database [env_or ODB ""]
set spef [env_or SPEF ""]
set sdc constraints/chubut_fhbb.func.sdc
foreach {name path} [list database $database func_sdc $sdc] {
  if {$path eq "" || ![file exists $path]} {
    fail "no $name ($path)"
  }
}
foreach name {SLOW_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set_thread_count 4

# slow corner, functional mode
read_db $database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics "from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# sinks: flop clock pins and every SRAM clock pin
set sinks {}
set flop_count 0
set sram_count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin name] in {A_CLK B_CLK}} {
    dict set sinks [get_full_name $pin] $pin
  }
}
dict for {name pin} $sinks {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sram_count
  } else {
    incr flop_count
  }
}
if {$sram_count != 2 * [llength $srams] || $flop_count == 0} {
  fail "$flop_count flop and $sram_count SRAM clock pins found on core_clk for [llength $srams] SRAMs"
}

# walk the tree from the port
set tree_cells 0
set gates {}
set largest_fanout 0
set largest_net ""
set reached 0
set visited {}
set root [[[ord::get_db_block] findBTerm core_clk] getNet]
set nets [list [get_nets [$root getName]]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > $largest_fanout} {
    set largest_fanout [llength $loads]
    set largest_net [get_full_name $net]
  }
  foreach load $loads {
    if {[dict exists $sinks [get_full_name $load]]} {
      incr reached
      continue
    }
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr tree_cells
    } else {
      lappend gates $load
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ni {"" NULL}} {
        lappend nets $next
      }
    }
  }
}
puts [format "tree: %d buffers and inverters, %d gates or muxes, largest net %s with %d loads" \
  $tree_cells [llength $gates] $largest_net $largest_fanout]
if {$tree_cells == 0} {
  fail "no clock tree in $database: $largest_net drives $largest_fanout pins with no buffer in between"
}
if {$reached != [dict size $sinks]} {
  fail "the walk from core_clk reached $reached of [dict size $sinks] sinks"
}

# late rise arrival at every sink
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set latest -1e9
set earliest 1e9
dict for {name pin} $sinks {
  set value [arrival $pin]
  if {$value > $latest} {
    set latest $value
    set latest_pin $name
  }
  if {$value < $earliest} {
    set earliest $value
    set earliest_pin $name
  }
}
set skew [expr {$latest - $earliest}]
puts [format "latest sink   %.3f ns %s" $latest $latest_pin]
puts [format "earliest sink %.3f ns %s" $earliest $earliest_pin]

# clock gate inputs, reported but not judged
foreach pin $gates {
  puts [format "gate %.3f ns %s" [arrival $pin] [get_full_name $pin]]
}

set figures [format "core_clk insertion %.3f ns (limit %s), skew %.3f ns (limit %s) over %d sinks (%d flops, %d SRAM clock pins), %d gates, parasitics %s" \
  $latest $max_insertion $skew $max_skew [dict size $sinks] $flop_count $sram_count [llength $gates] $parasitics]
if {$latest > $max_insertion || $skew > $max_skew} {
  fail $figures
}
puts "clock_tree: PASS, $figures"
