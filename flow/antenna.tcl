# The detailed router moves a long run to another track with a short jog on
# the layer above, so the island at a gate can reach its driver, or the diode
# placed for it, only through a higher layer, and stays unprotected. Each
# failing gate therefore gets a diode in the free sites beside it. A net that
# fails on the lowest routing layer also has its long runs there moved up two
# layers in its guides, which leaves only the pin's own stub at the gate. The
# failing nets then lose their wires and are routed again from the guides.
proc antenna_pass {report tag} {
  set block [ord::get_db_block]
  set violations [antenna_violations $report]
  remove_fillers
  set sites [occupied_sites]
  set diodes 0
  set lifted 0
  dict for {name pins} $violations {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names $name, which the database does not hold"
    }

    # clock nets keep their guides, because a jumper there opened the trunk
    if {[lsearch -exact [dict values $pins] $::env(MIN_ROUTING_LAYER)] >= 0
        && [$net getSigType] ne "CLOCK"} {
      lift_guides $net
      incr lifted
    }
    foreach {pin layer} $pins {
      incr diodes [place_diode $net $pin sites]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  check_placement -verbose
  puts "antennas: [dict size $violations] nets routed again, $diodes diodes beside failing gates, guides of $lifted nets lifted off $::env(MIN_ROUTING_LAYER)"
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(FLOW_DIR)/reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}

# The SRAM's abstract shows neither its own wire nor the gates inside it, and
# a driver inside it protects a gate only through its own metal, so nets
# across its edge can break the rule in the GDS while check_antennas passes.
# Each SRAM input, and each gate that an SRAM output drives, therefore gets a
# diode of its own in the free sites beside it. A pin that already has one
# within MACRO_DIODE_REACH keeps it, so the step can run again after repair.
proc macro_diodes {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(MACRO_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
  set sites [occupied_sites]
  set claimed [dict create]
  set added 0
  set kept 0
  set missed {}
  foreach target [macro_diode_pins] {
    set net [$target getNet]
    lassign [$target getAvgXY] found pin_x pin_y
    set diode [diode_beside $net $pin_x $pin_y $reach $claimed]
    if {$diode eq ""} {
      set diode [add_diode $net $pin_x $pin_y sites]
      if {$diode eq ""} {
        lappend missed [pin_name $target]
        continue
      }
      incr added
    } else {
      incr kept
    }
    dict set claimed $diode 1
  }
  puts "antennas: $added diodes added beside SRAM pins and the gates behind SRAM outputs, $kept kept"
  if {[llength $missed]} {
    error "antennas: no free site for a diode beside [llength $missed] pins, [lrange $missed 0 9]"
  }
}

# every such pin has a diode of its own within reach
proc check_macro_diodes {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(MACRO_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
  set claimed [dict create]
  set missed {}
  set pins [macro_diode_pins]
  foreach target $pins {
    lassign [$target getAvgXY] found pin_x pin_y
    set diode [diode_beside [$target getNet] $pin_x $pin_y $reach $claimed]
    if {$diode eq ""} {
      lappend missed [pin_name $target]
    } else {
      dict set claimed $diode 1
    }
  }
  puts "antennas: [expr {[llength $pins] - [llength $missed]}] of [llength $pins] SRAM pins and gates behind SRAM outputs have a diode beside them"
  if {[llength $missed]} {
    error "antennas: [llength $missed] pins without a diode beside them, [lrange $missed 0 9]"
  }
}

# SRAM inputs, and the gates on SRAM outputs
proc macro_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        lappend pins $iterm
      } elseif {$type eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_DIODE)} {
            lappend pins $load
          }
        }
      }
    }
  }
  foreach pin $pins {
    if {![lindex [$pin getAvgXY] 0]} {
      error "antennas: pin [pin_name $pin] has no shape"
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# an unclaimed diode of the net within reach of a pin
proc diode_beside {net pin_x pin_y reach claimed} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(ANTENNA_DIODE) || [dict exists $claimed [$inst getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      return [$inst getName]
    }
  }
  return ""
}

proc add_diode {net pin_x pin_y sites_name} {
  upvar 1 $sites_name sites
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set site {}
  foreach {rows reach} [list 2 20 6 $::env(MACRO_DIODE_REACH)] {
    set site [free_site $sites $pin_x $pin_y [$master getWidth] $rows [expr {$reach * [$block getDbUnitsPerMicron]}]]
    if {$site ne {}} break
  }
  if {$site eq {}} {
    return ""
  }
  lassign $site cost x y orient index
  global macro_diode_count
  if {![info exists macro_diode_count]} {
    set macro_diode_count 0
  }
  while {[$block findInst macro_diode_$macro_diode_count] ne "NULL"} {
    incr macro_diode_count
  }
  set name macro_diode_$macro_diode_count
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict lappend sites $index [list $x [expr {$x + [$master getWidth]}]]
  return $name
}

# failing pins by net, each with the first layer on which it fails
proc antenna_violations {report} {
  set violations {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$pin eq ""} {
        error "antenna report: a violation outside a pin on $net"
      }
      if {![dict exists $violations $net $pin]} {
        dict set violations $net $pin $layer
      }
    }
  }
  close $file
  if {[dict size $violations] == 0} {
    error "antenna report $report lists no violation"
  }
  return $violations
}

# Placed cells and placement blockages, by row. The legality check refuses a
# cell under a partial blockage too.
proc occupied_sites {} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set sites {}
  foreach box $boxes {
    set low [$box yMin]
    set high [$box yMax]
    for {set row [expr {$low / $height}]} {$row * $height < $high} {incr row} {
      dict lappend sites $row [list [$box xMin] [$box xMax]]
    }
  }
  return $sites
}

# The diode goes in the nearest free sites, within two rows and 20 um of the
# gate pin or else within six rows and 60 um, and gets guides that join it to
# the gate's gcell. Where none is free the pin is only reported, because
# lifted guides may still clear it and the next check counts it.
proc place_diode {net pin sites_name} {
  upvar 1 $sites_name sites
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set split [string last / $pin]
  set gate [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$gate eq "NULL"} {
    error "antenna report names pin $pin, which the database does not hold"
  }
  lassign [[$gate findITerm [string range $pin [expr {$split + 1}] end]] getAvgXY] found pin_x pin_y
  set site {}
  foreach {rows reach} {2 20 6 60} {
    set site [free_site $sites $pin_x $pin_y [$master getWidth] $rows [expr {$reach * [$block getDbUnitsPerMicron]}]]
    if {$site ne {}} break
  }
  if {$site eq {}} {
    puts "antennas: no free site for a diode within 60 um of $pin"
    return 0
  }
  lassign $site cost x y orient index

  set count 0
  while {[$block findInst antenna_diode_$count] ne "NULL"} {
    incr count
  }
  set diode [odb::dbInst_create $block $master antenna_diode_$count]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict lappend sites $index [list $x [expr {$x + [$master getWidth]}]]

  # guides from the gate's gcell to the diode's
  set tech [ord::get_db_tech]
  set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set pin_layer [$tech findRoutingLayer [expr {$level - 1}]]
  set low [$tech findRoutingLayer $level]
  set via [$tech findRoutingLayer [expr {$level + 1}]]
  set high [$tech findRoutingLayer [expr {$level + 2}]]
  set center_x [expr {$x + [$master getWidth] / 2}]
  set center_y [expr {$y + [$master getHeight] / 2}]
  set span [gcell_box [expr {min($pin_x, $center_x)}] [expr {min($pin_y, $center_y)}] \
    [expr {max($pin_x, $center_x)}] [expr {max($pin_y, $center_y)}]]
  add_guide $net $pin_layer $low [gcell_box $center_x $center_y $center_x $center_y] 1
  add_guide $net $low $via $span 0
  add_guide $net $via $high $span 0
  return 1
}

proc free_site {sites pin_x pin_y width rows reach} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($middle - $pin_y) > ($rows + 0.5) * $height} continue
    set index [expr {[$box yMin] / $height}]
    set taken {}
    if {[dict exists $sites $index]} {
      set taken [dict get $sites $index]
    }
    set step [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $pin_x - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $step - 1) / $step) * $step}]
    set last [expr {min([$box xMax], $pin_x + $reach)}]
    set taken [lmap span $taken {
      if {[lindex $span 1] <= $first || [lindex $span 0] >= $last} continue
      set span
    }]
    for {set x $first} {$x + $width <= $last} {incr x $step} {
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + abs($middle - $pin_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x [$box yMin] [$row getOrient] $index]
      }
    }
  }
  return $best
}

# the gcells that hold a box
proc gcell_box {x_low y_low x_high y_high} {
  set grid [[ord::get_db_block] getGCellGrid]
  set die [[ord::get_db_block] getDieArea]
  set box {}
  foreach {low high} [list $x_low $x_high $y_low $y_high] lines [list [$grid getGridX] [$grid getGridY]] edge [list [$die xMax] [$die yMax]] {
    set start [lindex $lines 0]
    foreach line $lines {
      if {$line <= $low} {
        set start $line
      }
    }
    set end $edge
    foreach line [lreverse $lines] {
      if {$line > $high} {
        set end $line
      }
    }
    lappend box $start $end
  }
  return [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

proc add_guide {net layer via_layer box term} {
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  $guide setIsConnectedToTerm $term
}

# Runs of more than one gcell on the lowest routing layer move two layers up.
# Each gcell of a pin and each end of a moved run keeps a stub on the lowest
# layer and a via layer guide, so the pins are reached and the run joined.
proc lift_guides {net} {
  set tech [ord::get_db_tech]
  set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set low [$tech findRoutingLayer $level]
  set via [$tech findRoutingLayer [expr {$level + 1}]]
  set high [$tech findRoutingLayer [expr {$level + 2}]]
  if {[$high getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    error "antennas: no routing layer two above $::env(MIN_ROUTING_LAYER)"
  }
  set grid [[ord::get_db_block] getGCellGrid]
  set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set ends {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$guide isConnectedToTerm]} {
      lappend ends $corners
      continue
    }
    if {[$guide getLayer] ne $low || max([$box dx], [$box dy]) <= $pitch} continue
    lassign $corners x_low y_low x_high y_high
    lappend ends [gcell_box $x_low $y_low $x_low $y_low] [gcell_box [expr {$x_high - 1}] [expr {$y_high - 1}] [expr {$x_high - 1}] [expr {$y_high - 1}]]
    odb::dbGuide_destroy $guide
    add_guide $net $high $high $corners 0
  }
  foreach box [lsort -unique $ends] {
    add_guide $net $low $via $box 0
    add_guide $net $via $high $box 0
  }
}
