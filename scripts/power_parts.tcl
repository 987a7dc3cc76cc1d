# usage: ODB=DATABASE SIGNOFF=FOLDER LIBS="LIBERTY ..." CLASSES=TABLE REGISTERS=TABLE openroad -exit -no_init scripts/power_parts.tcl

foreach name {ODB SIGNOFF LIBS CLASSES REGISTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_parts: FAIL, $name is not set"
    exit 1
  }
}
set clocks_log [file join $::env(SIGNOFF) power clocks.log]
set spef [file join $::env(SIGNOFF) parasitics typ_1p20V_25C.spef]
set activity [file join $::env(SIGNOFF) activity activity.tcl]
set port_loads [file join $::env(SIGNOFF) power ports.sdc]
foreach file [list $::env(ODB) $clocks_log $spef $activity $port_loads {*}$::env(LIBS)] {
  if {![file readable $file]} {
    puts "power_parts: FAIL, cannot read $file"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc passes {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] &&
        [llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}
}

proc is_gate {inst} {
  regexp {lgcp} [[$inst getMaster] getName]
}

# clock sources as sign-off lists them
set sources {}
set file [open $clocks_log]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "CLOCK"} {
    lappend sources [lindex $line 1]
  }
}
close $file
if {$sources eq ""} {
  puts "power_parts: FAIL, no CLOCK line in $clocks_log"
  exit 1
}

# Every net reached from a clock port through buffers, inverters and clock
# gates is a clock net. It keeps its source and whether a gate lies above it.
array set domain {}
set queue {}
foreach source $sources {
  set port [$block findBTerm $source]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "power_parts: FAIL, clock source $source is not a connected port"
    exit 1
  }
  lappend queue [list [$port getNet] $source]
}
array set clock_input {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net kind
  if {[info exists domain([$net getId])]} continue
  set domain([$net getId]) $kind
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set clock_input([$inst getName]) [list $kind [[$iterm getMTerm] getName]]
    if {[passes $inst]} {
      set next [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next $kind]
      }
    } elseif {[is_gate $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set next [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [lindex $kind 0]\ gated]
      }
    }
  }
}
puts "power_parts: [array size domain] clock nets from $sources"

# SRAM inputs: walk back from each pin through buffers and delay cells to
# the cell that starts the chain
array set chain_start {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [signal_terms $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists domain([$net getId])]} continue
    set chain {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set start port
        break
      }
      set cell [$driver getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        set start [expr {[[$cell getMaster] isSequential] ? "register" : "logic"}]
        break
      }
      lappend chain [$cell getName]
      set net [[lindex [signal_terms $cell INPUT] 0] getNet]
    }
    foreach name $chain {
      set chain_start($name) $start
    }
  }
}

# clock network parts by name, checked against the clock nets
set clock_patterns {
  {^clock_(root|spine_)} {clock root and spine buffers}
  {^clock_tap_} {clock taps}
  {^clock_feeder_} {clock feeder buffers}
  {^clkbuf_.*cfg_clk} {cfg_clk tree buffers}
  {^clkbuf_leaf_} {leaf buffers}
  {^clkbuf_} {inner tree buffers}
  {^clock_delay_buffer_} {balance buffers}
  {^clkload} {dummy loads}
  {^clock_(split|slew)_} {split and slew buffers}
  {^clock_gated_} {gated subtree buffers}
}
set register_parts {
  core_clk {registers, free-running core_clk}
  {core_clk gated} {registers, gated core_clk}
  cfg_clk {registers, cfg_clk}
  {cfg_clk gated} {registers, cfg_clk}
}

proc classify {inst} {
  global clock_input clock_patterns register_parts chain_start
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set on_clock [info exists clock_input($name)]

  # physical and tie cells
  switch -- [$master getType] {
    CORE_SPACER {return fill}
    CORE_ANTENNACELL {return {antenna diodes}}
    CORE_WELLTAP {return {well taps}}
  }
  switch -regexp -- $cell {
    {tie(hi|lo)} {return ties}
    {decap} {return decaps}
    {fill} {return fill}
    {antenna} {return {antenna diodes}}
  }

  # SRAMs, clock gates and registers
  if {[$master isBlock]} {
    return SRAMs
  }
  if {[is_gate $inst] && $on_clock} {
    return {clock gates}
  }
  if {[$master isSequential]} {
    if {!$on_clock || [lindex $clock_input($name) 1] ne "CLK"} {
      error "register $name has no traced clock on CLK"
    }
    return [dict get $register_parts [lindex $clock_input($name) 0]]
  }

  # clock network
  foreach {pattern part} $clock_patterns {
    if {[regexp $pattern $name]} {
      if {!$on_clock} {
        error "$name is named as a clock cell but is on no clock net"
      }
      if {$part in {{leaf buffers} {inner tree buffers}}} {
        append part " ($cell)"
      }
      return $part
    }
  }
  if {$on_clock} {
    return {other clock}
  }

  # SRAM input chains, other hold cells, logic by unit
  if {[info exists chain_start($name)]} {
    return "SRAM input chains from $chain_start($name)"
  }
  if {[regexp {^hold[0-9]} $name]} {
    return {other hold cells}
  }
  return logic
}

set failures 0
array set register_clock {}
set table [open $::env(CLASSES).tmp w]
foreach inst [$block getInsts] {
  if {[catch {classify $inst} part]} {
    puts "power_parts: $part"
    incr failures
    continue
  }
  set name [plain [$inst getName]]
  if {[string match registers* $part]} {
    set register_clock($name) [lindex $clock_input([$inst getName]) 1]
  }
  puts $table [join [list $name [[$inst getMaster] getName] $part] \t]
}
close $table
if {$failures} {
  puts "power_parts: FAIL, $failures instances could not be classified"
  exit 1
}

# Register power with the workload, then with only the clock pin toggling.
# The sign-off power run sets every pin's activity from the simulation and
# reads no constraints but the port loads, so neither does this one.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
namespace eval ::so {}
source $activity

set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[info exists register_clock([plain [get_full_name $inst]])]} {
    lappend registers $inst
  }
}
if {[llength $registers] != [array size register_clock]} {
  puts "power_parts: FAIL, [llength $registers] of [array size register_clock] registers found by the timer"
  exit 1
}
array set workload {}
foreach inst $registers {
  set workload($inst) [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
}

# Every other pin stops toggling but keeps its workload
# duty. The Liberty picks the clock pin's power by the state of RESET_B,
# SCE, D and Q, and a duty of 0 would price every register as held in
# reset. Duties are read before the first change, because each read after
# one propagates the activity again.
set held {}
foreach inst $registers {
  set clock_pin $register_clock([plain [get_full_name $inst]])
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq $clock_pin} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $::env(REGISTERS) w]
foreach inst $registers {
  set clock_only [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
  puts $table [join [list [plain [get_full_name $inst]] {*}$workload($inst) {*}$clock_only] \t]
}
close $table
file rename -force $::env(CLASSES).tmp $::env(CLASSES)
puts "power_parts: [llength [$block getInsts]] instances classified, [llength $registers] registers measured"
