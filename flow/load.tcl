define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc load_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
  global_connect
}

proc load_database {name} {
  read_db $::env(FLOW_DIR)/$name
  set_dont_use $::env(DONT_USE_CELLS)
}

# a warning while the SDC is read means a name that matches nothing or an
# option that was ignored, and either leaves paths untimed.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set faults [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $log]
  if {[llength $faults]} {
    error "constraints: [llength $faults] warnings while reading $::env(SDC_FILE)"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_wire_capacitance
}

# Sign-off extracts the slow corner with 1.12 times the nominal wire
# capacitance and the fast corner with 0.88 times, so the flow's estimates
# do the same. Unscaled, the routed design read 0.6 ns better than sign-off.
set ::wire_capacitance_factors {slow 1.12 typ 1.0 fast 0.88}
proc scale_wire_capacitance {} {
  set factors $::wire_capacitance_factors
  set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rules] "\n"] {
    if {![regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} continue
    foreach corner $::env(CORNERS) {
      eval "$head[expr {$capacitance * [dict get $factors $corner]}]$tail -corner $corner"
    }
  }
  close $rules
}

# until the chains are stitched the scan data and enable pins of the scan
# flops float, so only they may be left unconstrained.
proc check_constraints {{unstitched 0}} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set log [utl::teeStringEnd]
  if {$clean} {
    return
  }
  set faults {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {!($unstitched && [regexp {/(SCD|SCE)$} $name])} {
      lappend faults $name
    }
  }
  if {[llength $faults] || ![regexp {unconstrained endpoints} $log]} {
    error "constraints: check_setup found [llength $faults] unconstrained, unclocked or looped objects"
  }
}

# a macro must be fixed inside the core, on the manufacturing grid, and clear
# of other macros and, once the cells are legal, of them too. check_placement
# leaves macros out.
proc check_macros {{legal 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {![$macro isFixed]} {
      lappend faults "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] leaves the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "[$macro getName] is off the manufacturing grid"
    }
    foreach inst [$block getInsts] {
      if {$inst eq $macro || ![$inst isPlaced] || !($legal || [[$inst getMaster] isBlock])} continue
      set other [$inst getBBox]
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend faults "[$macro getName] overlaps [$inst getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults, [lrange $faults 0 4]"
  }
}

# repair_timing can string dozens of rebuffer cells into a chain on a side
# path, which legalization then leaves on the critical path (-0.87 ns at
# placement, from -0.03 before legalization). Chains of two or more are
# removed and the remaining paths repaired by sizing alone.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chained 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      set chained 1
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# chained rebuffer cells, and those of them on a failing setup path
proc report_chains {title} {
  set chains [rebuffer_chains]
  set failing 0
  foreach name $chains {
    if {[get_property [get_pins $name/X] slack_max] < 0} {
      incr failing
    }
  }
  puts "chains, $title: [llength $chains] chained rebuffer cells, $failing on failing paths"
}

proc repair_setup {tns_percent} {
  repair_timing -setup -repair_tns $tns_percent -max_passes 10000
  set chains [rebuffer_chains]
  puts "repair: [llength $chains] chained rebuffer cells removed"
  # remove_buffers with no argument would remove every buffer
  if {[llength $chains]} {
    remove_buffers {*}$chains
    repair_timing -setup -repair_tns $tns_percent -max_passes 10000 -skip_buffering
  }
}

set_thread_count $::env(NUM_CORES)
