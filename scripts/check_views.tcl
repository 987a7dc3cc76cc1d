# usage: ROLE=flat|wrapper PORTS="..." OUT=FILE ... openroad -exit -no_init scripts/check_views.tcl

proc fail {text} {
  puts "check_views: FAIL, $text"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

need {ROLE PORTS OUT LIBS}
set role $::env(ROLE)

# flat timing as sign-off times the block
if {$role eq "flat"} {
  need {ODB SPEF MODE}
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(MODE)
  source [file normalize constraints/chubut_fhbb.$::env(MODE).sdc]
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} elseif {$role eq "standalone"} {

  # the block's netlist with the integration constraints alone
  need {ODB SPEF CORNER SDC}
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set corner $::env(CORNER)
  source $::env(SDC)
} elseif {$role eq "wrapper"} {
  need {TECH_LEF LEF MODEL WRAPPER CORNER SDC}

  # the abstract and the timing model, read together as the chip reads them
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design chubut_fhbb_wrapper

  set block [[ord::get_db_block] findInst u_block]
  if {$block eq "NULL" || [[$block getMaster] getName] ne "chubut_fhbb"} {
    fail "the wrapper has no chubut_fhbb from the LEF"
  }
  set model [get_lib_cells -quiet */chubut_fhbb]
  if {[llength $model] != 1} {
    fail "[llength $model] Liberty cells named chubut_fhbb are loaded"
  }
  set instance [get_cells u_block]
  if {[get_full_name [get_lib_cells -of_objects $instance]] ne [get_full_name $model]} {
    fail "u_block is not linked to the Liberty view"
  }
  set corner $::env(CORNER)
  source $::env(SDC)
} else {
  fail "unknown role $role"
}

# worst setup and hold slack at each port, over every path through it
set out [open $::env(OUT) w]
foreach name $::env(PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no port $name"
  }
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $out [join [list $name $side $slack] \t]
  }
}
close $out
puts "check_views: $role timing written to $::env(OUT)"
