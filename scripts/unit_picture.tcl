# usage: ODB=DATABASE CELLS=TABLE openroad -exit -no_init scripts/unit_picture.tcl

foreach name {ODB CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "unit_picture: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "unit_picture: FAIL, cannot read $::env(ODB)"
  exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set units [expr {1.0 / [$block getDbUnitsPerMicron]}]
set table [open $::env(CELLS) w]
set die [$block getDieArea]
puts $table [join [list die outline - [expr {[$die xMin] * $units}] [expr {[$die yMin] * $units}] \
  [expr {[$die xMax] * $units}] [expr {[$die yMax] * $units}]] \t]

# placement regions, one line a box
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $table [join [list [$region getName] region - [expr {[$box xMin] * $units}] [expr {[$box yMin] * $units}] \
      [expr {[$box xMax] * $units}] [expr {[$box yMax] * $units}]] \t]
  }
}

# one line a placed instance: name, class, box in um, then its signal nets,
# those that it drives marked
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] ne "CORE"} {
    set class physical
  } elseif {[$master isSequential]} {
    set class register
  } else {
    set class logic
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    if {$type eq "SIGNAL" && [$iterm isOutputSignal]} {
      lappend nets "out:[$net getName]"
    } elseif {$type eq "SIGNAL"} {
      lappend nets [$net getName]
    } elseif {$type eq "CLOCK"} {
      lappend nets "clock:[$net getName]"
    }
  }
  set box [$inst getBBox]
  puts $table [join [list [$inst getName] $class [$master getName] \
    [expr {[$box xMin] * $units}] [expr {[$box yMin] * $units}] \
    [expr {[$box xMax] * $units}] [expr {[$box yMax] * $units}] {*}$nets] \t]
}
close $table
puts "unit_picture: [llength [$block getInsts]] instances written to $::env(CELLS)"
