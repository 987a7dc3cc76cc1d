# usage: ODB=DATABASE SPEF=FILE [LANES="0 1 ..."] openroad -exit -no_init scripts/loop_slack.tcl

proc fail {text} {
  puts "loop_slack: FAIL, $text"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a warning while a file is read means a name that matched nothing
proc quiet {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $log]
  if {$failed || [llength $warnings]} {
    fail "[lindex $args 0]: [expr {$failed ? $message : [lindex $warnings 0]}]"
  }
}

set database [env_or ODB ""]
set spef [env_or SPEF ""]
set sdc [env_or SDC_FILE constraints/chubut_fhbb.func.sdc]
foreach {name path} [list database $database parasitics $spef constraints $sdc] {
  if {$path eq "" || ![file readable $path]} {
    fail "no $name ($path)"
  }
}
if {![info exists ::env(SLOW_LIB_FILES)]} {
  fail "SLOW_LIB_FILES is not set"
}

# slow corner, functional mode, as sign-off times it
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
quiet read_db $database
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
quiet read_sdc $sdc
quiet read_spef $spef

# core_clk and cfg_clk are asynchronous, and no path between them is timed here
suppress_message STA 1010

set lanes [env_or LANES ""]
if {$lanes eq ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
      lappend lanes $lane
    }
  }
  set lanes [lsort -integer $lanes]
}
if {![llength $lanes]} {
  fail "no lane SRAM in $database"
}

# The loop starts at the read capture, the forward operands and their
# selects, and ends at port A of the SRAM, sum_q and the flag register.
set starts {
  {rd_q\[\d+\]} {A_DIN sum_q hit_q}
  {sum_q\[\d+\]} {A_DIN sum_q hit_q}
  {sum_qq\[\d+\]} {A_DIN sum_q hit_q}
  {upd_from_(rd_q|sum_q|sum_qq)} {A_DIN sum_q hit_q}
  {s2_energy_q\[\d+\]} {A_DIN sum_q}
  {s2_margin_q\[\d+\]} {hit_q}
}
set ends {A_DIN {A_DIN\[\d+\]} control {A_ADDR\[\d+\]|A_WEN|A_MEN} sum_q {sum_q\[\d+\]} hit_q hit_q}

# From release 1.2 the saturation flag is one more end, fed by the adder's
# carry-out.
if {[llength [get_cells -quiet -regexp {gen_lane.*\.u_accum\.saturated_q\$.*}]]} {
  lappend ends saturated saturated_q
  foreach {start groups} $starts {
    if {[lsearch -exact $groups sum_q] >= 0} {
      lappend groups saturated
    }
    dict set starts $start $groups
  }
}
set columns [dict keys $ends]

proc loop_pins {lane pattern} {
  set prefix [string map {[ \\[ ] \\] . \\.} "gen_lane\[$lane\].u_accum."]
  if {[string match A_* $pattern]} {
    return [get_pins -quiet -regexp "${prefix}u_sram\\.u_macro/($pattern)"]
  }
  return [get_pins -quiet -regexp "${prefix}($pattern)\\\$.*/D"]
}

proc loop_cells {lane pattern} {
  set prefix [string map {[ \\[ ] \\] . \\.} "gen_lane\[$lane\].u_accum."]
  return [get_cells -quiet -regexp "${prefix}($pattern)\\\$.*"]
}

# The path must be checked against the next core_clk edge, with no path delay
# or multicycle path on it. The capture edge is the required time less the
# clock latency, with the check's own margin added back.
proc exception {path_end} {
  if {[$path_end is_unconstrained]} {
    return "no timing check"
  }
  if {[$path_end is_path_delay]} {
    return "a path delay"
  }
  set edge [expr {[$path_end data_required_time] + [$path_end margin] - [$path_end target_clk_delay]}]
  set cycles [expr {round($edge / [[get_clocks core_clk] period])}]
  if {$cycles != 1} {
    return "a capture edge $cycles periods after launch"
  }
  return ""
}

set faults {}
set row_format "%-5s[string repeat { %9s} [llength $columns]] %8s"
puts [format "$row_format  %s" lane {*}$columns worst "worst path"]
foreach lane $lanes {
  set row {}
  set worst ""
  foreach {group pattern} $ends {
    set pins [loop_pins $lane $pattern]
    if {[llength $pins]} {
      set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] 0]
    }
    if {![llength $pins] || $path_end eq ""} {
      lappend faults "lane $lane: no path to $group"
      lappend row -
      continue
    }
    set reason [exception $path_end]
    if {$reason ne ""} {
      lappend faults "lane $lane: the path to $group carries $reason"
    }
    # a path end lasts only until the next search
    set slack [get_property $path_end slack]
    lappend row [format %.3f $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }

  # Every loop start must reach each of its ends on a timed path, so that a
  # false path on one of them cannot hide behind the others.
  foreach {start groups} $starts {
    set cells [loop_cells $lane $start]
    if {![llength $cells]} {
      lappend faults "lane $lane: no register matches $start"
      continue
    }
    foreach group $groups {
      set pins [loop_pins $lane [dict get $ends $group]]
      set path_end [lindex [find_timing_paths -path_delay max -from $cells -to $pins -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        lappend faults "lane $lane: no timed path from $start to $group"
      } elseif {[set reason [exception $path_end]] ne ""} {
        lappend faults "lane $lane: the path from $start to $group carries $reason"
      }
    }
  }

  if {$worst eq ""} {
    puts [format $row_format $lane {*}$row -]
    continue
  }
  lassign $worst slack from to
  if {$slack < 0} {
    lappend faults "lane $lane: setup slack [format %.3f $slack] ns"
  }
  puts [format "$row_format  %s -> %s" $lane {*}$row [format %.3f $slack] $from $to]
}

foreach fault $faults {
  puts "loop_slack: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults in [llength $lanes] lanes"
}
puts "loop_slack: PASS, [llength $lanes] lanes"
