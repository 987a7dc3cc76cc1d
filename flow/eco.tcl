source flow/load.tcl

load_database 5_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
write_spef $::env(FLOW_DIR)/5_route_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_DIR)/5_route_eco_before.spef
}
puts "routed, before the ECO:"
report_tns
report_wns
report_worst_slack -min

# every cell as it stands, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set names {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  dict set nets_before [$inst getName] $names
}

# Repair on the extracted parasitics. Unchanged cells are locked, so that
# legalization moves only new and resized cells.
remove_fillers
global_route -start_incremental
repair_setup $::env(SETUP_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets on new, resized or moved cells lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name names} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells, $removed removed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
global_connect

report_design_area
write_db $::env(FLOW_DIR)/5_route_eco.odb
