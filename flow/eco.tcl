source flow/load.tcl
source flow/antenna.tcl

load_database 5_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Reloaded, the router rips up the double-width trunk and spines and leaves
# them open (sign-off's parasitics then join no load to clock_root). Without
# the rule it keeps their wires, which stay legal.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Parasitics are extracted from the routed wires as sign-off extracts them,
# with the wire capacitance of each corner set by the SPEF's unit.
proc extract_corners {name} {
  set raw $::env(FLOW_DIR)/$name.spef
  write_db $::env(FLOW_DIR)/$name.odb
  exec env EXTRACT_DB=$::env(FLOW_DIR)/$name.odb EXTRACT_SPEF=$raw \
    openroad -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl > $::env(FLOW_DIR)/logs/extract_$name.log 2>@1
  foreach corner $::env(CORNERS) {
    set factor [dict get $::wire_capacitance_factors $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $raw > $::env(FLOW_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(FLOW_DIR)/${name}_$corner.spef
  }
}

# New buffers are of drive 4 or more.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
proc dont_use {cell} {
  foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2] {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Names in timing reports carry no escapes. The instance name takes them
# back, and the pin name, which is a bus bit on an SRAM, stays as it is.
proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# A driver without parasitics is expected only where its output has no load:
# the tree builder's dummy loads (clkload*), whose output is left unconnected,
# and synthesized cells whose output nothing reads. Any other one, like a
# partially annotated net, is an open net.
proc open_drivers {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    error "eco: no parasitic annotation report"
  }
  set dummy 0
  set unloaded 0
  set loaded {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr dummy
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$dummy + $unloaded + [llength $loaded] != $unannotated} {
    error "eco: [expr {$dummy + $unloaded + [llength $loaded]}] of $unannotated unannotated drivers read"
  }
  puts "eco: $unannotated drivers without parasitics, $dummy without a net, $unloaded without a load, [llength $loaded] with loads [lrange $loaded 0 9]; $partial partially annotated"
  return [expr {$partial + [llength $loaded]}]
}

# Setup and hold TNS over the corners, and a tenth of a nanosecond for each
# pin over its slew or capacitance limit and each net over the antenna ratio.
# A round that scores below the database it started from is not kept.
proc round_score {antennas} {
  set open [open_drivers]
  if {$open > $::open_before} {
    puts "eco: $open drivers with an open net, the round is not kept"
    return -1e9
  }
  set score [sta::total_negative_slack -max]
  foreach corner $::env(CORNERS) {
    set score [expr {$score + [sta::total_negative_slack -min -corner $corner]}]
  }
  return [expr {$score - 0.1 * ([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $antennas)}]
}

proc report_round {title} {
  puts "eco: $title"
  report_tns
  report_wns
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 3
  foreach corner $::env(CORNERS) {
    puts [format "worst hold slack, %s corner: %.4f" $corner [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators
  set chained [llength [rebuffer_chains]]
  puts "eco: $chained chained rebuffer cells"
  return $chained
}

# cell master, place and orientation, and the nets on each pin
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set names {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $names]
  }
  return $cells
}

# nets of new, resized, moved and removed cells
proc touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
    incr changed
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set removed 0
  dict for {name cell} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [lindex $cell 3] {
      dict set touched $net_name 1
    }
  }
  set nets {}
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  puts "eco: $changed new, resized or moved cells and $removed removed cells touch [llength $nets] nets"
  return [list [expr {$changed + $removed}] $nets]
}

# The incremental global router removes the wires of every net that it
# routes again, which covers the touched nets. Any touched net that kept its
# wire loses it here, so that the detailed router connects it again.
proc destroy_touched_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [expr {[llength $nets] - $destroyed}] of [llength $nets] touched nets lost their wires in global routing, $destroyed more here"
}

# Chained rebuffer cells come from the routing stage's timing repair. They
# are removed by hand, because remove_buffers stops the incremental global
# router on the merged nets (GRT-0703), and ahead of it the router leaves the
# merged nets without a route. Each load of a removed cell moves to the
# cell's input net.
proc remove_chains {} {
  set block [ord::get_db_block]
  set names [rebuffer_chains]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]] || [$inst isDoNotTouch]} continue
    foreach pin [$output getITerms] {
      if {[$pin getInst] ne $inst} {
        $pin disconnect
        $pin connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "eco: $removed of [llength $names] chained rebuffer cells removed"
}

# pins over their slew or capacitance limit at any corner
proc electrical_pins {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set log [utl::redirectStringEnd]
    foreach line [split $log "\n"] {
      if {![regexp {\(VIOLATED\)} $line]} continue
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name]} {
        error "eco: unread violation line: $line"
      }
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Drivers whose load is over 90% of their capacitance limit at any corner,
# so that repair leaves a 10% margin for the wires that later rounds move.
# Every standard cell limit of the kit is 0.3 pF or more, so only nets over
# 0.27 pF and the SRAM outputs, whose limit is 64 fF at the slow corner, are
# read pin by pin.
proc margin_pins {} {
  set outputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set outputs [[$iterm getNet] getName] 1
      }
    }
  }
  set pins {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach net [get_nets *] {
      if {[$net capacitance $scene max] <= 0.27e-12
          && ![dict exists $outputs [[sta::sta_to_db_net $net] getName]]} continue
      utl::redirectStringBegin
      report_check_types -max_capacitance -net $net -verbose -digits 4 -corner $corner
      set log [utl::redirectStringEnd]
      set found [regexp -all -inline {Pin (\S+) [^\n]*\n\s*max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $log]
      if {![llength $found]} {
        error "eco: no capacitance check read for [get_full_name $net] at $corner"
      }
      foreach {- pin limit value} $found {
        if {$value > $::env(ECO_CAP_SHARE) * $limit} {
          lappend pins $pin
          puts "eco: $pin, $value of $limit pF at $corner"
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Drivers on failing setup paths whose output slew at the slow corner is
# over ECO_PATH_SLEW. A single-size gate on a long net stays under the slew
# limit and sizing cannot help it, yet its slew also costs the capture flop
# setup time (sg13g2_xnor2_1 at 121 fF, 1.56 ns of slew and 0.64 ns of setup
# in release 1.0).
proc slow_path_pins {} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::env(ECO_PATH_SLEW)} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  puts "eco: [llength [lsort -unique $pins]] drivers on failing paths over $::env(ECO_PATH_SLEW) ns of slew"
  return [lsort -unique $pins]
}

# Each net with a pin over its slew or capacitance limit gets a stronger
# driver of the same function, or where the driver has no larger size, one
# buffer of drive 4 beside it. A new net has no parasitics until it is
# routed and extracted, so the next round judges the change.
proc repair_electrical {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $pins {
    set iterm [find_iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: $name is no longer in the design"
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set sized 0
  set buffered 0
  set skipped {}
  dict for {net_name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      lappend skipped $net_name
      continue
    }

    # Reset nets that carry antenna diodes are only sized. The diodes count
    # as loads, so the resizer reads these nets over the fanout limit and
    # split them once (1,231 endpoints then failed setup), and a buffer routes
    # the whole net again, which can undo the antenna repair that placed
    # them.
    set diodes 0
    set resets 0
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        incr diodes
      }
      if {[[$pin getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger {}
    if {[regexp {^(.+)_(\d+)$} $master -> family size]} {
      foreach cell [get_lib_cells -quiet ${family}_*] {
        set candidate [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $candidate -> drive] || $drive <= $size} continue
        if {![dont_use $candidate]} {
          lappend larger [list $drive $candidate]
        }
      }
    }
    if {$diodes && $resets && ![llength $larger]} {
      lappend skipped $net_name
      continue
    }
    if {[llength $larger]} {
      set larger [lsort -integer -index 0 $larger]
      set choice [lindex $larger end 1]
      foreach entry $larger {
        if {[lindex $entry 0] >= 4} {
          set choice [lindex $entry 1]
          break
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $choice]
      puts "eco: $net_name, driver [$inst getName] $master sized to $choice"
      incr sized
    } else {
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
      }
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -buffer_name electrical_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      puts "eco: $net_name, driver [$inst getName] $master, [get_full_name $buffer] (sg13g2_buf_4) at the driver"
      incr buffered
    }
  }
  puts "eco: [dict size $nets] nets over a slew or capacitance limit or slow on a failing path, $sized drivers sized, $buffered buffers, [llength $skipped] left out [lrange $skipped 0 9]"
}

# Once sizing has had a round, a capture register of a failing setup path
# whose clock leaf can come later gets a delay buffer ahead of that leaf
# (useful skew). The leaf qualifies where every path that its sinks launch
# has ECO_SKEW_SLACK of setup slack, every input of its sinks but the scan
# input has ECO_SKEW_HOLD of hold slack (hold repair mends a scan input on
# the chain's own wire, where it costs no functional path; the rule held lane
# 5's energy leaf back at 0.092 ns on one scan input), and its sinks stay
# within ECO_SKEW_WINDOW of the earliest sink after one more delay buffer
# (CTS_BALANCE_STEP), so the skew window holds. A rule that kept them 0.4 ns, then 0.2 ns, under the
# latest sink held lane 2's product registers back in the band-split trial,
# 0.13 ns under the latest sink with the window 0.03 ns short of full. Sizing alone stopped at -0.19 ns on
# long correlator paths whose capture leaves launched nothing with less than
# 1.0 ns of slack.
proc skew_leaves {} {
  set ceiling [expr {[lindex [sink_arrivals] 0 0] + $::env(ECO_SKEW_WINDOW) - $::env(CTS_BALANCE_STEP)}]
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    set cell [get_cells -of_objects [$path_end pin]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} continue
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $leaf ref_name]]} continue
    dict set leaves [get_full_name $leaf] [get_nets -of_objects $clock_pin]
  }
  set chosen {}
  dict for {leaf net} $leaves {
    set fit 1
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $sink]
      if {[get_property $sink arrival_max_rise] > $ceiling} {
        set fit 0
      }
      foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $::env(ECO_SKEW_SLACK)} {
            set fit 0
          }
        } elseif {$pin ne $sink && [get_property $pin name] ne "SCD"} {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < $::env(ECO_SKEW_HOLD)} {
            set fit 0
          }
        }
      }
    }
    if {$fit} {
      lappend chosen $leaf
    }
  }
  puts "eco: [dict size $leaves] clock leaves capture failing paths, [llength $chosen] of them delayed"
  return $chosen
}

# Skew over every sink, SRAM clock pins included, is held to
# ECO_SKEW_WINDOW on the extracted parasitics, because the tree stage
# estimates wires from placement and the router detours some clock nets: in
# a trial, one leaf-level net at the mouth of the channel between two SRAMs
# routed 553 um for 155 um of spread, and its 42 sinks came out 0.34 ns later
# than estimated. On the late side, the slowest tree-buffer stage above a
# sink later than the window allows goes one size up (sg13g2_buf_4 to
# sg13g2_buf_8 took that net's sinks 0.16 ns earlier), unless the sinks'
# setup slack would then fall below the worst slack of the design. On the
# early side, the sinks of one leaf that lie below the window get a delay
# buffer ahead of them where the useful-skew rules for their launch and hold
# slack allow it. SRAM clock pins launch the accumulate loop, so they move
# only where their paths keep ECO_SKEW_SLACK.
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

proc driver_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# the registers and SRAMs below a clock buffer, through buffers and gates
proc subtree_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      set output ""
      if {[string match sg13g2_buf_* $master]} {
        set output [$load findITerm X]
      } elseif {$master in $::env(CLOCK_GATE_CELLS)} {
        set output [$load findITerm GCLK]
      }
      if {$output eq ""} {
        lappend sinks $load
      } elseif {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $sinks
}

proc repair_skew {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window $::env(ECO_SKEW_WINDOW)
  set arrivals [sink_arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  puts [format "eco: sinks from %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $window} {
    return
  }

  # late side: the slowest buffer stage above each late sink
  set worst [sta::worst_slack -max]
  set stages [dict create]
  foreach item [lreverse $arrivals] {
    lassign $item arrival pin
    if {$arrival <= $earliest + $window} break
    set child_arrival $arrival
    set best ""
    set best_delay 0.0
    set driver [driver_of $pin]
    while {[llength $driver]} {
      set cell [get_cells -of_objects $driver]
      set input [get_pins -quiet [get_full_name $cell]/A]
      if {![llength $input]} break
      set input_arrival [get_property $input arrival_max_rise]
      set delay [expr {$child_arrival - $input_arrival}]
      if {[get_property $cell ref_name] in {sg13g2_buf_4 sg13g2_buf_8} && $delay > $best_delay} {
        set best [get_full_name $cell]
        set best_delay $delay
      }
      set child_arrival $input_arrival
      set driver [driver_of $input]
    }
    if {$best ne "" && $best_delay > $::env(ECO_SKEW_STAGE)} {
      dict set stages $best $best_delay
    }
  }
  set upsized 0
  dict for {name delay} $stages {
    set cell [get_cells $name]
    set gain [expr {0.45 * $delay}]
    set slack 1e9
    foreach sink [subtree_sinks [$block findInst $name]] {
      foreach data [get_pins -of_objects [get_cells [$sink getName]] -filter "direction == input"] {
        set value [get_property $data slack_max]
        if {$value ne "" && $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack - $gain < $worst} {
      puts [format "eco: %s (%.3f ns) left, its sinks' setup slack %.3f ns" $name $delay $slack]
      continue
    }
    set inst [$block findInst $name]
    set bigger [expr {[[$inst getMaster] getName] eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    puts [format "eco: %s (%.3f ns) sized to %s" $name $delay $bigger]
    incr upsized
  }

  # early side, against the latest sink after the late side
  set arrivals [sink_arrivals]
  set latest [lindex $arrivals end 0]
  set floor [expr {$latest - $window}]
  set groups [dict create]
  foreach item $arrivals {
    lassign $item arrival pin
    if {$arrival >= $floor} break
    set driver [driver_of $pin]
    if {![llength $driver]} continue
    dict lappend groups [get_full_name $driver] $item
  }
  set delayed 0
  dict for {driver items} $groups {
    set fit 1
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
      lassign $item arrival sink
      if {$arrival + $::env(CTS_BALANCE_STEP) > $latest} {
        set fit 0
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $sink]] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $::env(ECO_SKEW_SLACK)} {
            set fit 0
          }
        } elseif {$pin ne $sink} {
          set slack [get_property $pin slack_min]
          if {$slack ne "" && $slack < $::env(ECO_SKEW_HOLD)} {
            set fit 0
          }
        }
      }
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
      if {!$found} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $sink
    }
    if {!$fit} {
      puts "eco: [llength $pins] early sinks of $driver left"
      continue
    }
    incr delayed
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clock_window_buffer_${tag}_$delayed -net_name clock_window_${tag}_$delayed
    puts "eco: $count early sinks of $driver delayed by clock_window_buffer_${tag}_$delayed"
  }
  puts "eco: skew repair, [dict size $stages] slow stages over late sinks, $upsized sized up, [dict size $groups] early groups, $delayed delayed"
}

# Where a failing endpoint's capture leaf can take no more delay, its launch
# can come earlier: a delay buffer of the tree (a balance, useful-skew or
# window buffer) above the launch register is removed, or where there is
# none that may go, the slowest sg13g2_buf_4 stage of the launch's tree
# (over ECO_LAUNCH_STAGE) goes to sg13g2_buf_8, for about 0.45 of its stage
# delay. Either move needs the subtree's sinks to stay within
# ECO_SKEW_WINDOW of the latest sink, every data input of them to keep the
# gain and ECO_SKEW_SLACK of setup slack, and every path that they launch to
# keep the gain and ECO_HOLD_MARGIN of hold slack. In the band-split trial
# lane 2's product registers sat at the top of the window, 0.03 ns short.
proc advance_fits {inst gain floor} {
  foreach sink [subtree_sinks $inst] {
    foreach pin [get_pins -of_objects [get_cells [$sink getName]]] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $gain + $::env(ECO_HOLD_MARGIN)} {
          return 0
        }
      } elseif {[get_property $pin name] in {CLK A_CLK B_CLK}} {
        if {[get_property $pin arrival_max_rise] - $gain < $floor} {
          return 0
        }
      } else {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $gain + $::env(ECO_SKEW_SLACK)} {
          return 0
        }
      }
    }
  }
  return 1
}

proc advance_launches {} {
  set block [ord::get_db_block]
  set arrivals [sink_arrivals]
  set latest [lindex $arrivals end 0]
  set floor [expr {$latest - $::env(ECO_SKEW_WINDOW)}]
  set candidates [dict create]
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    set start [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {![llength $start]} continue
    set launch [get_pins -quiet [get_full_name $start]/CLK]
    if {![llength $launch]} continue
    set child_arrival [get_property $launch arrival_max_rise]
    set slowest ""
    set slowest_delay 0.0
    set driver [driver_of $launch]
    while {[llength $driver]} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[regexp {^clock_(delay|skew|window)_buffer_} $name]} {
        dict set candidates $name 1
        break
      }
      set input [get_pins -quiet $name/A]
      if {![llength $input]} {
        set input [get_pins -quiet $name/CLK]
      }
      if {![llength $input]} break
      set input_arrival [get_property $input arrival_max_rise]
      set delay [expr {$child_arrival - $input_arrival}]
      if {[get_property $cell ref_name] eq "sg13g2_buf_4" && $delay > $slowest_delay} {
        set slowest $name
        set slowest_delay $delay
      }
      set child_arrival $input_arrival
      set driver [driver_of $input]
    }
    if {$slowest ne "" && $slowest_delay > $::env(ECO_LAUNCH_STAGE)} {
      dict set stages $slowest $slowest_delay
    }
  }
  set moves 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {![advance_fits $inst $delay $floor]} {
      puts [format "eco: %s (%.3f ns) above a failing launch kept" $name $delay]
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getInst] ne $inst} {
        $pin disconnect
        $pin connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr moves
    puts [format "eco: %s (%.3f ns) above a failing launch removed" $name $delay]
  }
  if {$moves == 0} {
    dict for {name delay} $stages {
      set inst [$block findInst $name]
      if {![advance_fits $inst [expr {0.45 * $delay}] $floor]} {
        puts [format "eco: %s (%.3f ns) of a failing launch kept" $name $delay]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      incr moves
      puts [format "eco: %s (%.3f ns) of a failing launch sized to sg13g2_buf_8" $name $delay]
    }
  }
  return $moves
}

proc delay_leaves {leaves tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach leaf $leaves {
    set input [get_pins $leaf/A]
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells $leaf]] getLocation] x y
    }
    incr index
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_buffer_${tag}_$index -net_name clock_skew_${tag}_$index
    puts "eco: $leaf delayed by clock_skew_buffer_${tag}_$index"
  }
}

proc route_with_antennas {tag} {
  set reports $::env(FLOW_DIR)/reports
  detailed_route -output_drc $reports/eco_${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  set pass 0
  while {[set antennas [check_antennas -report_file $reports/eco_${tag}_antennas.rpt]] && $pass < $::env(ECO_ANTENNA_PASSES)} {
    incr pass
    antenna_pass $reports/eco_${tag}_antennas.rpt eco_$tag
  }
  return $antennas
}

extract_corners eco_routed
set chained(eco_routed) [report_round "routed, before repair"]
set ::open_before [open_drivers]
set best eco_routed
set best_score [round_score [check_antennas -report_file $reports/eco_routed_antennas.rpt]]
puts [format "eco: score %.3f before repair" $best_score]

# Each round repairs on the extracted parasitics, routes the touched nets
# again and extracts once more. A repaired net keeps its old parasitics
# until then, so the next round sees what the last one left. The release 1.1
# run ended its second round 5 ps short on one endpoint, which a third round
# repaired.
set rounds 6
for {set round 1} {$round <= $rounds} {incr round} {
  remove_fillers
  set before [snapshot]
  set pins [concat [electrical_pins] [margin_pins] [slow_path_pins]]
  global_route -start_incremental
  remove_chains
  repair_electrical $pins
  repair_skew $round
  set delayed -1
  if {$round > 1} {
    # The launch step runs only in a round that delays no capture leaf: run
    # after delay_leaves, its path search stopped OpenSTA (signal 6, an
    # index past its vertex table) in the clean run of 166bccc.
    set leaves [skew_leaves]
    set delayed [llength $leaves]
    if {$delayed} {
      delay_leaves $leaves $round
    } else {
      set delayed [advance_launches]
    }
  }

  # Setup is repaired by sizing only. A new net has no parasitics until it is
  # routed and extracted, so the resizer chose buffers for wire-free nets: a
  # buffering round took the reset tree of lane 5 from +0.23 to -1.79 ns.
  # Once useful skew finds no leaf to delay, a round may swap pins too, and
  # like any round it is kept only if its routed and extracted score is the
  # best: in the band-split trial sizing and useful skew stopped at -0.06 ns.
  # Buffering there stopped the resizer on a net whose global route reached
  # one of its two pins (RSZ-0074), so it stays off.
  if {$delayed == 0 && [sta::worst_slack -max] < 0} {
    puts "eco: round $round repairs setup with pin swaps as well"
    if {[catch {repair_timing -setup -repair_tns 100 -max_passes 10000 \
                  -skip_buffering -skip_gate_cloning -skip_buffer_removal} message]} {
      puts "eco: repair_timing stopped in round $round: $message"
    }
  } else {
    repair_timing -setup -repair_tns 100 -max_passes 10000 -skip_pin_swap \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  macro_diodes

  # only new and resized cells are legalized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  lassign [touched_nets $before] changed nets
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  destroy_touched_wires $nets
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  set antennas [route_with_antennas $round]
  global_connect

  extract_corners eco_round_$round
  set chained(eco_round_$round) [report_round "round $round, routed and extracted"]
  set score [round_score $antennas]
  puts [format "eco: score %.3f after round %d" $score $round]
  if {$score > $best_score} {
    set best eco_round_$round
    set best_score $score
  }
  if {!$changed} break
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
      && ![llength [margin_pins]]} break
}

report_design_area
puts "eco: $best kept, with $chained($best) chained rebuffer cells against $chained(eco_routed) before the stage"
file copy -force $::env(FLOW_DIR)/$best.odb $::env(FLOW_DIR)/5_3_eco.odb
