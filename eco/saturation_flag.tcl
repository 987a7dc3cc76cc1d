source flow/load.tcl
source flow/antenna.tcl

# release 1.1 as signed off
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports $eco_dir/logs

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach {corner name} $corner_names {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}

# names in the database escape their brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# loads as the fanout limit counts them, antenna diodes aside
proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# every net of the buffer tree below a net
proc buffer_tree {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || ![is_buffer [$pin getInst]]} continue
    set output [pin_net [$pin getInst] X]
    if {$output ne "NULL"} {
      lappend nets {*}[buffer_tree $output]
    }
  }
  return $nets
}

proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

proc distance {net x y} {
  set nearest 1e9
  foreach pin [$net getITerms] {
    lassign [location [$pin getInst]] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

# The net of the same buffer tree, with a load to spare, nearest to a place.
# Reset, scan enable and clock nets already carry eight loads at the flops
# beside the lane flags.
proc spare_net {nets x y reach} {
  set choice ""
  set nearest $reach
  foreach net $nets {
    if {[load_count $net] >= 8} continue
    set length [distance $net $x $y]
    if {$length < $nearest} {
      set choice $net
      set nearest $length
    }
  }
  return $choice
}

# The carry-out add_g5[19] lost its name when synthesis removed the buffers
# that drove it, so it is found in the synthesized netlist by walking back
# through those buffers to a net that the database still has.
set buffer_inputs [dict create]
set netlist [open $::env(ECO_SYNTH)]
foreach {- input output} [regexp -all -inline {sg13g2_buf_\d+ \S+ \(\s*\.A\((\S+)\),\s*\.X\((\S+) ?\)} [read $netlist]] {
  dict set buffer_inputs [string trimleft $output \\] [string trimleft $input \\]
}
close $netlist

proc carry_net {lane} {
  set name "gen_lane\[$lane\].u_accum.add_g5\[19\]"
  while {[set net [[ord::get_db_block] findNet [db_name $name]]] eq "NULL"} {
    if {![dict exists $::buffer_inputs $name]} {
      error "eco: $name is neither in the database nor driven by a buffer in $::env(ECO_SYNTH)"
    }
    set name [dict get $::buffer_inputs $name]
  }
  return $net
}

set new_cells {}
set new_cell_names [dict create]
proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  dict set ::new_cell_names [$inst getName] 1
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] [db_name $name]]
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

# A routed net's wire, sampled: its length in entries, its shape count and
# four entries spread along it
proc wire_signature {wire} {
  set length [$wire length]
  set signature [list $length [$wire count]]
  foreach index [list 0 [expr {$length / 3}] [expr {2 * $length / 3}] [expr {$length - 1}]] {
    lappend signature [$wire getData $index]
  }
  return $signature
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
      dict set signatures [$net getName] [wire_signature $wire]
    }
  }
  return $signatures
}

proc report_state {title} {
  puts "eco: $title"
  report_tns
  report_wns
  foreach corner {slow typ fast} {
    puts [format "eco: %s setup %.4f hold %.4f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_checks -path_delay max -group_path_count 5 -format end
  foreach corner {slow typ fast} {
    report_check_types -max_slew -max_capacitance -max_count 10 -verbose -corner $corner
  }
}

report_state "release 1.1 with sign-off parasitics"
set wires_before [wire_signatures]
remove_fillers
set cells_before [$block getInsts]
global_route -start_incremental

# leaves of the free-running core_clk tree, as the tree builder names them
set free_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_*clock_tap_* [[$driver getInst] getName]]} {
    lappend free_leaves $net
  }
}

# the nearest core_clk scan flop that is neither a register of the
# accumulate loop nor on a tight path, with a load to spare at its output and
# a next flop in its chain
set loop_registers {u_accum\.(rd_q|rd_a_q|sum_q|sum_qq|upd_from_\w+|refresh_from_\w+|s2_energy_q|s2_margin_q|s2_upd_q)\M}
proc splice_point {x y} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[regexp $::loop_registers [$inst getName]]} continue
    lassign [location $inst] inst_x inst_y
    set length [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$length < 100} {
      lappend candidates [list $length $inst]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set output [pin_net $inst Q]
    if {$output eq "NULL" || [load_count $output] >= 8} continue
    set next ""
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SCD"} {
        set next $pin
      }
    }
    if {$next eq ""} continue
    set clocks {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks ne "core_clk"} continue
    if {[get_property [get_pins [$inst getName]/Q] slack_max] < 1.0} continue
    return [list $inst $next]
  }
  error "eco: no core_clk flop with slack to splice after within 100 um of $x $y"
}

# clear_busy_q resets to 1, so synthesis stores it inverted in a flop that
# resets to 0. The clear is taken from the inverter on that flop's output,
# which hit_q's clear reads too, or from a buffer after it.
proc clear_busy_net {prefix x y} {
  set stored [pin_net [find_inst "$prefix.clear_busy_q\$_DFF_PN1_"] Q]
  foreach pin [$stored getITerms] {
    if {[$pin isInputSignal] && [string match sg13g2_inv_* [[[$pin getInst] getMaster] getName]]} {
      set net [spare_net [buffer_tree [pin_net [$pin getInst] Y]] $x $y 1e9]
      if {$net ne ""} {
        return $net
      }
    }
  }
  error "eco: no inverter with a load to spare on $prefix.clear_busy_q"
}

# lane flags
set sites [occupied_sites]
set held_in_place {}
set flags {}
set touched {}
set new_nets {}
for {set lane 0} {$lane < 6} {incr lane} {
  set prefix "gen_lane\[$lane\].u_accum"
  set hit [find_inst "$prefix.hit_q\$_DFF_PN0_"]

  # The set gate takes the free site nearest to the output pin of the gate
  # that drives the carry-out, which is on the accumulate loop, so that its
  # net gains a short stub only, and the flag's other cells stand beside it.
  # Placed at hit_q in a first trial, 470 um away in lane 4, the stub took
  # lane 4's loop to -0.38 ns; placed by the legalizer beside the driver, 26
  # um away in lane 5, it cost lane 5 0.12 ns. high_ones[3] is kept but
  # unloaded, since synthesis formed the clip from other terms.
  set carry [carry_net $lane]
  set high_ones [find_net "$prefix.high_ones\[3\]"]
  lassign [[$carry getFirstOutput] getAvgXY] - pin_x pin_y
  set set_master [[ord::get_db] findMaster sg13g2_a21oi_1]
  set site {}
  foreach {rows reach} {2 20 6 60} {
    set site [free_site $sites $pin_x $pin_y [$set_master getWidth] $rows [expr {$reach * $dbu}]]
    if {$site ne {}} break
  }
  if {$site eq {}} {
    error "eco: lane $lane, no free site within 60 um of the carry-out"
  }
  lassign $site - site_x site_y orient row
  set x [expr {double($site_x) / $dbu}]
  set y [expr {double($site_y) / $dbu}]
  set set_gate [new_cell sg13g2_a21oi_1 eco_saturated_set_$lane $x $y]
  $set_gate setOrient $orient
  $set_gate setLocation $site_x $site_y
  dict lappend sites $row [list $site_x [expr {$site_x + [$set_master getWidth]}]]
  lappend held_in_place $set_gate
  set clear_busy [clear_busy_net $prefix $x $y]
  set sweep_write [pin_net [find_inst "$prefix.s2_clr_q\$_DFF_PN0_"] Q]

  # (saturated_q | saturate) & ~clear_busy_q & ~s2_clr_q
  set flag [new_cell sg13g2_sdfrbpq_1 "$prefix.saturated_q\$_DFF_PN0_" $x $y]
  set flag_out [new_net "$prefix.saturated"]
  set held [new_net "eco_saturated_held_$lane"]
  set next [new_net "eco_saturated_next_$lane"]
  connect $set_gate [list A1 $carry A2 $high_ones B1 $flag_out Y $held]
  connect [new_cell sg13g2_nor3_1 eco_saturated_clear_$lane $x $y] \
    [list A $held B $clear_busy C $sweep_write Y $next]
  connect $flag [list D $next Q $flag_out]
  lappend touched $carry $high_ones $clear_busy $sweep_write
  lappend new_nets $flag_out $held $next

  # reset and scan enable from the nearest net of hit_q's trees
  foreach pin {RESET_B SCE} {
    set net [spare_net [buffer_tree [tree_root [pin_net $hit $pin]]] $x $y 60]
    if {$net eq ""} {
      error "eco: lane $lane, no $pin net with a load to spare within 60 um"
    }
    connect $flag [list $pin $net]
    lappend touched $net
  }

  # The flag is spliced into the chain after the nearest core_clk flop off the
  # loop with over 1 ns of setup slack at its output, which keeps every loop
  # flop's output as it was.
  set splice [splice_point $x $y]
  lassign $splice previous next_in_chain
  set previous_out [pin_net $previous Q]
  $next_in_chain disconnect
  $next_in_chain connect $flag_out
  connect $flag [list SCD $previous_out]
  lappend touched $previous_out
  puts "eco: lane $lane flag after [$previous getName], before [[$next_in_chain getInst] getName]"

  # Clock from a leaf of the free-running tree with fewer than eight sinks
  # within a cluster's reach, or from a new leaf buffer beside the nearest
  # leaf buffer of that tree, on its input net.
  set clock [spare_net $free_leaves $x $y $::env(CTS_CLUSTER_DIAMETER)]
  if {$clock eq ""} {
    set nearest ""
    set distance_min 1e9
    foreach leaf $free_leaves {
      lassign [location [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance_min} {
        set nearest $leaf
        set distance_min $length
      }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set leaf_input [pin_net $leaf_buffer A]
    lassign [location $leaf_buffer] buffer_x buffer_y
    set buffer [new_cell [[$leaf_buffer getMaster] getName] "eco_clock_leaf_$lane" $buffer_x $buffer_y]
    set clock [new_net "eco_clock_leaf_net_$lane"]
    $clock setSigType CLOCK
    connect $buffer [list A $leaf_input X $clock]
    lappend touched $leaf_input
    lappend new_nets $clock
    puts "eco: lane $lane flag on a new leaf beside [$leaf_buffer getName]"
  } else {
    lappend touched $clock
    puts "eco: lane $lane flag on [$clock getName]"
  }
  connect $flag [list CLK $clock]

  # The flag runs up to 1.6 mm to the register file, so a buffer drives it.
  set flag_line [new_net "eco_saturated_$lane"]
  connect [new_cell sg13g2_buf_4 eco_saturated_buffer_$lane $x $y] [list A $flag_out X $flag_line]
  lappend flags $flag_line
  lappend new_nets $flag_line
}

# STATUS[7]: the decode of address 0x20 and the ORed lane flags, into the
# read data's bit 7, which is 0 at that address in release 1.1
set rdata [find_inst "u_reg_file.rdata_q\[7\]\$_DFF_PN0_"]
lassign [location $rdata] x y
set bit7 [pin_net $rdata D]
foreach bit {0 1 3 4 5 6 7} {
  set address($bit) [find_net "req_addr\[$bit\]"]
}

# req_addr[2] already drives eight pins, so the decode takes its complement
# from the inverter that the read multiplexer has on it
set address_2 [find_net "req_addr\[2\]"]
set address_2_low ""
foreach pin [$address_2 getITerms] {
  if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] eq "sg13g2_inv_1"} {
    set address_2_low [pin_net [$pin getInst] Y]
  }
}
if {$address_2_low eq "" || [load_count $address_2_low] >= 8} {
  error "eco: no inverter with a load to spare on req_addr\[2\]"
}

set any_low [new_net eco_saturated_lanes_0_3]
set any [new_net eco_saturated_any]
connect [new_cell sg13g2_or4_1 eco_saturated_or_0 $x $y] \
  [list A [lindex $flags 0] B [lindex $flags 1] C [lindex $flags 2] D [lindex $flags 3] X $any_low]
connect [new_cell sg13g2_or3_1 eco_saturated_or_1 $x $y] \
  [list A $any_low B [lindex $flags 4] C [lindex $flags 5] X $any]
set high_zero [new_net eco_status_high_zero]
set low_zero [new_net eco_status_low_zero]
set status [new_net eco_status_read]
connect [new_cell sg13g2_nor4_1 eco_status_decode_0 $x $y] \
  [list A $address(7) B $address(6) C $address(4) D $address(3) Y $high_zero]
connect [new_cell sg13g2_nor2_1 eco_status_decode_1 $x $y] \
  [list A $address(1) B $address(0) Y $low_zero]
connect [new_cell sg13g2_and4_1 eco_status_decode_2 $x $y] \
  [list A $high_zero B $low_zero C $address_2_low D $address(5) X $status]
set bit7_new [new_net eco_rdata_7]
[$rdata findITerm D] disconnect
connect [new_cell sg13g2_a21o_1 eco_status_saturated $x $y] \
  [list A1 $status A2 $any B1 $bit7 X $bit7_new]
connect $rdata [list D $bit7_new]
lappend touched $bit7 $address_2_low
foreach bit {0 1 3 4 5 6 7} {
  lappend touched $address($bit)
}
lappend new_nets $any_low $any $high_zero $low_zero $status $bit7_new

foreach net [concat $touched $new_nets] {
  if {[load_count $net] > 8} {
    error "eco: [$net getName] has [load_count $net] loads"
  }
}
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added, [llength [lsort -unique $touched]] nets gain or lose a pin"

# Only the new cells move. Every start cell and the set gates are locked,
# so new cells take free sites next to the place they were given.
foreach inst [concat $cells_before $held_in_place] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [concat $cells_before $held_in_place] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $new_cells {
  lassign [location $inst] x y
  puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# The touched nets lose their wires, and the incremental global router
# routes them again, with any neighbours that it must move.
proc route_changes {nets tag} {
  set reports $::env(ECO_DIR)/reports
  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
  set destroyed 0
  foreach net [lsort -unique $nets] {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $tag, $destroyed of [llength [lsort -unique $nets]] touched nets lost their wires here"
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  set pass 0
  while {[check_antennas -report_file $reports/${tag}_antennas.rpt] && $pass < $::env(ECO_ANTENNA_PASSES)} {
    incr pass
    antenna_pass $reports/${tag}_antennas.rpt $tag
  }
  global_connect
}

# Parasitics are extracted as sign-off extracts them: the flow's rules, with
# each corner's wire capacitance set by the SPEF's unit.
proc extract_corners {name} {
  set eco_dir $::env(ECO_DIR)
  set raw $eco_dir/$name.spef
  write_db $eco_dir/$name.odb
  exec env EXTRACT_DB=$eco_dir/$name.odb EXTRACT_SPEF=$raw \
    openroad -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl > $eco_dir/logs/extract_$name.log 2>@1
  foreach corner $::env(CORNERS) {
    set factor [dict get $::wire_capacitance_factors $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $raw > $eco_dir/${name}_$corner.spef
    read_spef -corner $corner $eco_dir/${name}_$corner.spef
  }
}

# the worst slew and capacitance on a net, as shares of their limits
proc electrical_shares {net} {
  set worst 0
  set where ""
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]] -verbose -digits 4 -corner $corner
    set log [utl::redirectStringEnd]
    foreach {- pin limit value} [regexp -all -inline {Pin (\S+) [\^v] \(corner \S+\)\s+max (?:slew|capacitance)\s+([\d.]+)\s+(?:slew|capacitance)\s+([\d.]+)} $log] {
      if {$limit > 0 && $value / $limit > $worst} {
        set worst [expr {$value / $limit}]
        set where "$pin $corner $value of $limit"
      }
    }
  }
  return [list $worst $where]
}

# A driver of the edit is sized up in its family; any other driver gets a
# buffer of drive 4 beside it, which takes every load.
proc repair_margin {nets tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repaired {}
  set touched {}
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} continue
    lassign [electrical_shares $net] share where
    if {$share <= 0.8} continue
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[dict exists $::new_cell_names [$driver getName]] && [regexp {^(.+)_(\d+)$} $master -> family size]
        && [set larger [[ord::get_db] findMaster ${family}_[expr {$size * 2}]]] ne "NULL"} {
      $driver swapMaster $larger
      puts [format "eco: %s, %.0f%% (%s), %s sized to %s" [$net getName] [expr {100 * $share}] $where [$driver getName] [$larger getName]]
    } else {
      lassign [location $driver] x y
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${tag}_buffer \
        -net_name ${tag}_net -location [list $x $y]]
      set inst [$block findInst [db_name [get_full_name $buffer]]]
      lappend ::new_cells $inst
      dict set ::new_cell_names [$inst getName] 1
      puts [format "eco: %s, %.0f%% (%s), %s added at %s" [$net getName] [expr {100 * $share}] $where [get_full_name $buffer] $master]
    }
    lappend repaired $net
    foreach pin [$driver getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend touched [$pin getNet]
      }
    }
  }
  puts "eco: $tag, [llength $nets] nets checked, [llength $repaired] over 80% of a slew or capacitance limit"
  return [concat $repaired $touched]
}

proc changed_nets {before} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [wire_signature $wire]} {
      lappend nets $net
    }
  }
  return $nets
}

route_changes [concat $touched $new_nets] eco
extract_corners eco_routed
set rerouted [changed_nets $wires_before]
puts "eco: [llength $rerouted] nets rerouted or new"
report_state "edited and routed"

# Each round repairs the new and rerouted nets to 80% of their slew and
# capacitance limits, and the hold misses, then routes and extracts again.
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  global_route -start_incremental
  set cells_now [dict create]
  foreach inst [$block getInsts] {
    dict set cells_now [$inst getName] 1
  }
  set repaired [repair_margin $rerouted eco_margin_$round]
  set hold_misses 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -min -corner $corner] < 0} {
      incr hold_misses
    }
  }
  if {[sta::worst_slack -max] < 0} {
    puts "eco: setup fails after the edit, [sta::worst_slack -max] ns"
  }
  if {!$hold_misses && ![llength $repaired]} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }

  # start cells stay where they are, new ones move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cell_names [$inst getName]]
        && [dict exists $cells_now [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets $repaired
  foreach inst [$block getInsts] {
    if {[dict exists $cells_now [$inst getName]]} continue
    dict set ::new_cell_names [$inst getName] 1
    lappend ::new_cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend nets [$pin getNet]
      }
    }
  }
  route_changes $nets eco_round_$round
  extract_corners eco_round_$round
  set rerouted [changed_nets $wires_before]
  report_state "round $round, routed and extracted"
}

report_design_area
write_db $eco_dir/5_3_eco.odb
