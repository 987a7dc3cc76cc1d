# usage: ODB=DATABASE SPEF=FILE LIBS="..." MODE=func|scan_shift OUT=FILE
#   openroad -exit -no_init scripts/views/boundary.tcl

proc fail {text} {
  puts "boundary: FAIL, $text"
  exit 1
}

foreach name {ODB SPEF LIBS MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(SPEF) $::env(LIBS)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
set mode $::env(MODE)
set sdc [file normalize constraints/chubut_fhbb.$mode.sdc]
if {![file exists $sdc]} {
  fail "no constraints for mode $mode"
}

# one corner, read as sign-off reads it
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $sdc
set_propagated_clock [all_clocks]

# An SDC that has asked for a clock arrival keeps each net's reduced model,
# so the parasitics are read again after it.
read_spef $::env(SPEF)

set out [open $::env(OUT) w]

# clock insertion at the register that the port budgets count from
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock
  set pin $::clock_arrival::chosen($key)
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mean [mean_clock_arrival $clock]
  puts $out [join [list insertion $clock [get_full_name $pin] $early $late $mean] \t]
  lappend clocks $clock
}
foreach clock [get_clocks *] {
  if {[get_full_name $clock] ni $clocks} {
    fail "no reference register for [get_full_name $clock]"
  }
}

# the slew that the boundary driver gives at each input
set inputs [get_ports * -filter "direction == input"]
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      if {![string is double -strict $slew]} {
        fail "no $side $edge slew at $name"
      }
      puts $out [join [list slew $name $side $edge $slew] \t]
    }
  }
}

if {$mode ne "func"} {
  close $out
  puts "boundary: $mode written to $::env(OUT)"
  exit 0
}

# Setup and hold margins of every input, with the derates, from the data at
# the input pin to the clock at the clock pin, so that neither boundary
# driver counts. Uncertainty is left out, because the chip adds its own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc clock_pin_arrival {clock side} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  return [get_property $source arrival_${side}_rise]
}

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach clock [get_clocks *] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {![$end is_check]} {
          puts $out [join [list exception $name $clock_name $check $edge] \t]
          continue
        }
        set points [get_property $end points]
        set start [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        set slack [get_property $end slack]
        set data [expr {$arrival - $start}]
        if {$check eq "setup"} {
          set required [expr {$arrival + $slack}]
          set margin [expr {$data - ($required - $period - [clock_pin_arrival $clock_name min])}]
        } else {
          set required [expr {$arrival - $slack}]
          set margin [expr {$required - [clock_pin_arrival $clock_name max] - $data}]
        }
        puts $out [join [list margin $name $clock_name $check $edge $margin] \t]
        incr count
      }
    }
  }
}
close $out
puts "boundary: $mode written to $::env(OUT), $count margins"
