set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# scan flops by clock
set scan_enable [port_net scan_en]
foreach clock {core_clk cfg_clk} {
  set flops($clock) {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      error "scan: [$inst getName] is no scan flop"
    }
    if {[info exists domain($inst)]} {
      error "scan: [$inst getName] is clocked by $domain($inst) and $clock"
    }
    set domain($inst) $clock
    lappend flops($clock) $inst
  }
}

# a synchronizer's first stage is taken straight into the chain ahead of its
# second stage. The shift path then shares the net that the second stage
# already samples, and no chain ends on a first stage.
foreach clock {core_clk cfg_clk} {
  foreach inst $flops($clock) {
    set loads [lmap pin [[output_net $inst] getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set next [[lindex $loads 0] getInst]
    if {![info exists domain($next)] || $domain($next) ne $clock} continue

    set data [[$inst findITerm D] getNet]
    set source [driver_of $data]
    set reset [[$inst findITerm RESET_B] getNet]
    set from_port [expr {[llength [$data getBTerms]] > 0}]
    set from_other_clock [expr {$source ne "NULL" && [info exists domain($source)] && $domain($source) ne $clock}]
    set raw_reset [expr {$reset ne "NULL" && [llength [$reset getBTerms]] > 0}]
    if {$from_port || $from_other_clock || $raw_reset} {
      set follower($inst) $next
      set leader($next) $inst
    }
  }
}

# flops are ordered along a serpentine through bins of rows and cut into
# chains of equal length, so each chain covers one band of the core.
set bin [expr {round($::env(SCAN_BIN_HEIGHT) * $dbu)}]
set index 0
foreach {clock count} [list core_clk $::env(SCAN_CHAINS_CORE) cfg_clk $::env(SCAN_CHAINS_CFG)] {
  set keyed {}
  foreach inst $flops($clock) {
    if {[info exists leader($inst)]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $bin}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    while {[info exists follower($inst)]} {
      set inst $follower($inst)
      lappend order $inst
    }
  }

  set length [expr {int(ceil([llength $order] / double($count)))}]
  set chains {}
  set members {}
  foreach inst $order {
    lappend members $inst
    if {[llength $members] >= $length && ![info exists follower($inst)] && [llength $chains] < $count - 1} {
      lappend chains $members
      set members {}
    }
  }
  lappend chains $members

  foreach members $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous

    # The RTL's tie-low on the port may also feed other constant pins. Left
    # with the port's name, it would be written out as a second driver.
    # A tie cell left with no load is removed.
    if {$tie_net ne "NULL"} {
      set tie_pins [$tie_net getITerms]
      if {[llength $tie_pins] == 1 && [[$tie_pins getMTerm] getIoType] eq "OUTPUT"} {
        odb::dbInst_destroy [$tie_pins getInst]
        odb::dbNet_destroy $tie_net
      } elseif {[llength $tie_pins] > 0} {
        $tie_net rename "scan_tie_low_$index"
      }
    }
    puts [format "scan: chain %d on %s, %d flops" $index $clock [llength $members]]
    incr index
  }
}
