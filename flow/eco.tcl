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

# Setup and hold TNS over the corners, and a tenth of a nanosecond for each
# pin over its slew or capacitance limit and each net over the antenna ratio.
# A round that scores below the database it started from is not kept.
proc open_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) partially unannotated drivers} $log -> count]} {
    error "eco: no parasitic annotation report"
  }
  return $count
}

proc round_score {antennas} {
  if {[open_drivers] > $::open_before} {
    puts "eco: [open_drivers] drivers with an open net, the round is not kept"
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

# Nets of new, resized, moved and removed cells lose their wires, so that the
# router connects them again. Everything else keeps its routing.
proc destroy_touched_wires {before} {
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
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $changed new, resized or moved cells, $removed removed, $destroyed nets to route again"
  return $changed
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
report_round "routed, before repair"
set ::open_before [open_drivers]
set best eco_routed
set best_score [round_score [check_antennas -report_file $reports/eco_routed_antennas.rpt]]
puts [format "eco: score %.3f before repair" $best_score]

# Each round repairs on the extracted parasitics, routes the touched nets
# again and extracts once more. A repaired net keeps its old parasitics
# until then, so a second round sees what the first one left.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  # Diodes count as loads, so every net that they join reads a fanout of 9
  # against the limit of 8, and repair_design split the reset tree's nets
  # (1,231 endpoints then failed). Slew and capacitance are repaired by the
  # sizing below, and fanout is left to sign-off.

  # Setup is repaired by sizing only. A new net has no parasitics until it is
  # routed and extracted, so the resizer chose buffers for wire-free nets: a
  # buffering round took the reset tree of lane 5 from +0.23 to -1.79 ns.
  repair_timing -setup -repair_tns 100 -max_passes 10000 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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

  set changed [destroy_touched_wires $before]
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  set antennas [route_with_antennas $round]
  global_connect

  extract_corners eco_round_$round
  report_round "round $round, routed and extracted"
  set score [round_score $antennas]
  puts [format "eco: score %.3f after round %d" $score $round]
  if {$score > $best_score} {
    set best eco_round_$round
    set best_score $score
  }
  if {!$changed} break
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} break
}

report_design_area
puts "eco: $best kept"
file copy -force $::env(FLOW_DIR)/$best.odb $::env(FLOW_DIR)/5_3_eco.odb
