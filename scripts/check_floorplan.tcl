set failures 0

proc result {name pass text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $text]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the specification's targets
set target_utilization 52.0
set target_aspect 1.5
# the frozen outline, and the core that its 20 um margin gives on the site
# and row grid
set frozen_die {0 0 2172.96 1448.64}
set frozen_margin {20 20 2152.96 1428.64}
set frozen_core {20.16 22.68 2152.80 1425.06}
set core_chains 8
set cfg_chains 1
set limits [read [open $::env(LIMITS)]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  error "no top_layer in $::env(LIMITS)"
}

result settings [expr {$::env(DIE_AREA) eq $frozen_die && $::env(CORE_AREA) eq $frozen_margin \
  && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# utilization at the start of placement
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set start_dbu [$start_block getDbUnitsPerMicron]
set utilization [expr {100.0 * $used / ([[$start_block getCoreArea] area] * 1.0)}]
result utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
  [format "%.2f%% of the core at the start of placement (%d instances)" $utilization [llength [$start_block getInsts]]]

read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {[$die dx] / double([$die dy])}]
result aspect [expr {abs($aspect - $target_aspect) < 0.001}] \
  [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
set outline [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set frozen [concat $frozen_die $frozen_core]
set same 1
foreach value $outline expected $frozen {
  if {abs($value - $expected) > 0.0005} {
    set same 0
  }
}
result outline $same [format "die and core (%s) against the frozen (%s), die area %.0f um2" \
  [join [lmap value $outline {format %.2f $value}]] $frozen [expr {[microns [$die dx]] * [microns [$die dy]]}]]

# macros by lane
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams $inst
  }
}
set lanes [llength $srams]
result macro_count [expr {$lanes == 6 || $lanes == 8}] "$lanes SRAMs"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $srams {
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    result macro_name 0 "[$inst getName] names no lane"
    continue
  }
  set box [$inst getBBox]
  if {$lane < 4 || $lanes == 8} {
    set column [expr {($lane / 2) % 2}]
    set row [expr {2 * ($lane / 4) + $lane % 2}]
  } else {
    set column [expr {$lane - 4}]
    set row 2
  }
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  lappend x($column) [$box xMin]
  switch $row {
    0 { set placed [expr {[$box yMin] == [$core yMin]}] }
    1 { set placed [expr {abs([$box yMax] - $middle) <= 2 * $row_height}] }
    2 { set placed [expr {abs([$box yMin] - $middle) <= 2 * $row_height}] }
    3 { set placed [expr {[$box yMax] == [$core yMax]}] }
  }
  set top($row) [$box yMax]
  set bottom($row) [$box yMin]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result lane_$lane [expr {[$inst getOrient] eq $orientation && $placed && $inside && [$inst isFixed]}] \
    [format "%s at (%.2f, %.2f), column %d row %d, %s" [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $column $row [$inst getPlacementStatus]]
}
if {[info exists x(0)] && [info exists x(1)]} {
  set columns [expr {[llength [lsort -unique $x(0)]] == 1 && [llength [lsort -unique $x(1)]] == 1 && [lindex $x(0) 0] < [lindex $x(1) 0]}]
  result columns $columns "two columns, lanes 0 and 1 in the west one"
}
if {[info exists top(1)] && [info exists bottom(2)]} {
  set gap [expr {$bottom(2) - $top(1)}]
  set wanted [expr {round($::env(SRAM_ROW_GAP) * [$block getDbUnitsPerMicron])}]
  result back_to_back [expr {$gap >= $wanted && $gap <= $wanted + 2 * $row_height}] \
    [format "rows 1 and 2 back to back at mid-height, %.2f um apart" [microns $gap]]
}

# keep-outs
set halo_x [expr {round($::env(MACRO_EDGE_HALO) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_PIN_HALO) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intruders
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders rows inside an SRAM's halo"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
result channels [expr {$partial >= 3}] "$partial partial placement blockages between the bands"

# pins
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set sides {core_clk west core_rst_n west adc_ west hop_ west m_axis_ east cfg_ north reg_ north scan_ south}
set misplaced {}
set layers_used {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set expected ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set expected $side
      break
    }
  }
  set found ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers_used [[$shape getTechLayer] getName]
      if {[$shape xMin] == $die_x0} { set found west }
      if {[$shape xMax] == $die_x1} { set found east }
      if {[$shape yMin] == $die_y0} { set found south }
      if {[$shape yMax] == $die_y1} { set found north }
      set pin_x [$shape xMin]
      set pin_y [$shape yMin]
    }
  }
  if {$found ne $expected} {
    lappend misplaced "$name on $found"
  }
  if {$name eq "core_clk"} {
    set corner [expr {$found eq "west" && $pin_y - $die_y0 <= [$core yMin] - $die_y0 + $row_height}]
    result core_clk $corner [format "at (%.2f, %.2f) on the %s edge" [microns $pin_x] [microns $pin_y] $found]
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# ports and SRAMs against the table
set table {}
set file [open $::env(TABLE)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {!($kind eq "port" && [llength $fields] == 7) && !($kind eq "sram" && [llength $fields] == 5)} {
    error "cannot read \"$line\" in $::env(TABLE)"
  }
  dict set table $kind [lindex $fields 1] [lrange $fields 2 end]
}
close $file
foreach kind {port sram} {
  if {![dict exists $table $kind]} {
    error "no $kind rows in $::env(TABLE)"
  }
}
set placed {port {} sram {}}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  dict set placed port [$port getName] [join $shapes ", "]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set placed sram [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
foreach kind {port sram} {
  set differences {}
  foreach name [dict keys [dict get $placed $kind]] {
    set found [dict get $placed $kind $name]
    if {![dict exists $table $kind $name]} {
      lappend differences "$name is placed at ($found) and is not in the table"
    } elseif {$found ne [dict get $table $kind $name]} {
      lappend differences "$name is placed at ($found), the table has ([dict get $table $kind $name])"
    }
  }
  foreach name [dict keys [dict get $table $kind]] {
    if {![dict exists $placed $kind $name]} {
      lappend differences "$name of the table is not in the design"
    }
  }
  result ${kind}_table [expr {[llength $differences] == 0}] \
    "[dict size [dict get $placed $kind]] placed, [dict size [dict get $table $kind]] in the table, [llength $differences] differ"
  foreach difference $differences {
    puts "     $difference"
  }
}

# routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach layer [lsort -unique $layers_used] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level || $layer eq "Metal1"} {
    lappend high $layer
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high "[$net getName] on $layer"
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "pins and signal wires on Metal2 to $top_layer [lrange $high 0 4]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_layers [expr {"TopMetal1" in $supply_layers && "TopMetal2" ni $supply_layers}] "grid on $supply_layers"

# scan flops
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# the scan data pins that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc reaches_port {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
      set port [reaches_port [[[$pin getInst] findITerm X] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[is_buffer $driver] ? "A" : "CLK"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    lappend flops $inst
  }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, [llength $plain] plain flops"

# chains
set chained 0
set clock_count(core_clk) 0
set clock_count(cfg_clk) 0
for {set index 0} {$index < $core_chains + $cfg_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result chain_$index 0 "scan_in\[$index\] is not connected"
    continue
  }
  set net [$port getNet]
  set members {}
  set clocks {}
  set end ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end [reaches_port $net]
      break
    }
    set inst [lindex $next 0]
    if {[llength $members] > [llength $flops]} {
      break
    }
    lappend members $inst
    lappend clocks [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set last [lindex $members end]
  set first_stage 0
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    set reset [[$last findITerm RESET_B] getNet]
    set loads [lmap pin [[[$last findITerm Q] getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    set sampled [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
    set from_port [expr {[llength [$data getBTerms]] > 0 || ($reset ne "NULL" && [llength [$reset getBTerms]] > 0)}]
    set from_other 0
    foreach pin [$data getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] findITerm CLK] ne "NULL"} {
        set from_other [expr {[clock_root [[$pin getInst] findITerm CLK]] ne [lindex $clocks 0]}]
      }
    }
    set first_stage [expr {$sampled && ($from_port || $from_other)}]
  }
  set expected [expr {$index < $core_chains ? "core_clk" : "cfg_clk"}]
  set pass [expr {[llength $members] > 0 && $clocks eq $expected && $end eq "scan_out\[$index\]" && !$first_stage}]
  result chain_$index $pass [format "%d flops on %s, ends at %s%s" [llength $members] [join $clocks ", "] \
    [expr {$end eq "" ? "nothing" : $end}] [expr {$first_stage ? " after a synchronizer's first stage" : ""}]]
  incr chained [llength $members]
}
result chained_flops [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flops in the chains"

puts "$failures checks failed"
if {$failures} {
  exit 1
}
