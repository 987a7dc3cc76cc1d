source flow/load.tcl

load_database 3_5_place_dp.odb
read_constraints
source $::env(FASTROUTE_TCL)

# clock wires are estimated on Metal5 across and Metal4 up, where the router
# will put them
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

# A net must not share its name with an instance, or the SPEF reader takes
# its internal nodes for instance pins.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# sinks of core_clk
set root [[$block findBTerm core_clk] getNet]
set flop_pins {}
set gate_pins {}
set sram_pins {}
foreach pin [$root getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $pin
  } elseif {[$master getName] in $::env(CLOCK_GATE_CELLS)} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

# the logic bands are the gaps that the SRAM rows leave in the core
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
set sram_x_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_x_spans [list [$box xMin] [$box xMax]]
  }
}
set bands {}
set bottom $core_y0
foreach span [lsort -integer -index 0 $spans] {
  lassign $span y0 y1
  if {$y0 - $bottom > $::env(CTS_MIN_BAND) * $dbu} {
    lappend bands [list $bottom $y0]
  }
  set bottom [expr {max($bottom, $y1)}]
}
if {$core_y1 - $bottom > $::env(CTS_MIN_BAND) * $dbu} {
  lappend bands [list $bottom $core_y1]
}
set band_count [llength $bands]

# every flop goes to the band nearest to it
for {set band 0} {$band < $band_count} {incr band} {
  set band_sinks($band) {}
}
foreach pin $flop_pins {
  lassign [pin_location $pin] x y
  set nearest 0
  set distance 1e18
  for {set band 0} {$band < $band_count} {incr band} {
    lassign [lindex $bands $band] y0 y1
    set gap [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $band
    }
  }
  lappend band_sinks($nearest) [list $x $y $pin]
}

# root buffer at the clock port
set trunk_x [expr {$core_x0 + round($::env(CTS_TRUNK_OFFSET) * $dbu)}]
set root_buffer [place_buffer clock_root $::env(CTS_TRUNK_BUFFER) $trunk_x $core_y0]
foreach pin [$root getITerms] {
  $pin disconnect
}
[$root_buffer findITerm A] connect $root
set trunk [[$root_buffer findITerm X] getNet]

# The trunk runs up the west band to one spine driver a band, and each drives
# the taps along its band. A tap takes an equal share of the band's flops, cut
# by x, and sits on the spine at the middle of its share.
set taps {}
set tap_count $::env(CTS_SPINE_TAPS)
for {set band 0} {$band < $band_count} {incr band} {
  lassign [lindex $bands $band] y0 y1
  set spine_y [expr {($y0 + $y1) / 2}]
  set driver [place_buffer clock_spine_$band $::env(CTS_TRUNK_BUFFER) $trunk_x $spine_y]
  [$driver findITerm A] connect $trunk

  set ordered [lsort -integer -index 0 $band_sinks($band)]
  set share [expr {double([llength $ordered]) / $tap_count}]
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set group [lrange $ordered [expr {round($tap * $share)}] [expr {round(($tap + 1) * $share) - 1}]]
    set middle [lindex $group [expr {[llength $group] / 2}] 0]
    set buffer [place_buffer clock_tap_${band}_$tap $::env(CTS_TRUNK_BUFFER) $middle $spine_y]
    [$buffer findITerm A] connect [[$driver findITerm X] getNet]
    set net [[$buffer findITerm X] getNet]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend taps $buffer
    puts [format "clock tree: tap %d.%d at (%.1f, %.1f) with %d flops" $band $tap \
      [expr {$middle / double($dbu)}] [expr {$spine_y / double($dbu)}] [llength $group]]
  }
}

# The clock gates and SRAM clock pins wait on the trunk while the leaf trees
# are built. Left on the taps, the tree builder puts the gates at leaf level,
# under which their own trees add 0.6 ns, and gives the SRAMs a shallower
# tree of their own.
foreach pin [concat $gate_pins $sram_pins] {
  $pin connect $trunk
}

# leaf trees under the taps and for cfg_clk
set leaf_nets {}
foreach buffer $taps {
  lappend leaf_nets [[[$buffer findITerm X] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm cfg_clk] getNet] getName]

set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none \
  -dont_use_dummy_load

# Below each clock gate, one buffer beside the gate drives a tree of fanout
# 8, cut in halves along the wider spread of its sinks. The tree builder's
# binary trees put five buffer levels under a gate of 128 registers, which
# made the gated registers the latest sinks by 0.4 ns.
proc split_sinks {items size {span 0}} {
  set count [llength $items]
  set groups [expr {int(ceil(double($count) / $size))}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {$span <= 0 || $count < 2 || $x_spread + $y_spread <= $span} {
      return [list $items]
    }
    set groups 2
  }
  set ordered [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $items]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $size $span] \
    [split_sinks [lrange $ordered $cut end] $size $span]]
}

# nearest logic band to a y position
proc band_of {y} {
  set nearest 0
  set distance 1e18
  set band 0
  foreach span $::bands {
    lassign $span y0 y1
    set gap [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $band
    }
    incr band
  }
  return $nearest
}

# nearest x that lies in a vertical channel beside the SRAM columns
proc channel_x {x} {
  set margin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach span $::sram_x_spans {
    lassign $span x0 x1
    if {$x > $x0 - $margin && $x < $x1 + $margin} {
      return [expr {$x - $x0 < $x1 - $x ? $x0 - $margin : $x1 + $margin}]
    }
  }
  return $x
}

# groups of at most CTS_CLUSTER_SIZE loads below a net, compact at the sinks.
# RESERVE loads of the net are left free for buffers added after, and then
# every sink gets a group buffer, which the balance rounds can delay apart
# from the added buffers' subtrees.
proc group_below {root_net tag {reserve 0}} {
  set size $::env(CTS_CLUSTER_SIZE)
  set count 0
  set level 0
  set span [expr {$::env(CTS_GATED_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  while {[load_count $root_net] > $size - $reserve || $level == 0} {
    set items {}
    foreach pin [$root_net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "INPUT"} {
        lappend items [concat [pin_location $pin] [list $pin]]
      }
    }
    if {![llength $items]} break
    set groups [split_sinks $items $size [expr {$level == 0 ? $span : 0}]]
    if {[llength $groups] <= 1 && $reserve == 0} break
    set index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      set buffer [place_buffer clock_gated_${tag}_${level}_$index $::env(CTS_ROOT_BUFFER) \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set group_net [[$buffer findITerm X] getNet]
      foreach item $group {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $group_net
      }
      [$buffer findITerm A] connect $root_net
      incr index
      incr count
    }
    incr level
  }
  return $count
}

# Sinks of a gate that lie in another band than the gate hang on a buffer of
# their own in the channel nearest to them, on that band's edge, because the
# SRAMs block every vertical route between the bands but in the channels.
# Left to the groups, such nets crossed an SRAM row at up to 2.5 times the
# length that the tree stage estimated, and skew rose to 0.83 ns after
# routing. The channel buffer hangs on the buffer beside the gate, beside
# the groups of the gate's own band, so that the crossing wire has one
# strong driver and no group buffers ahead of it.
proc build_gated_tree {gate tag} {
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  if {[load_count $net] <= 1} {
    return 0
  }
  lassign [pin_location $gclk] gate_x gate_y
  set root [place_buffer clock_gated_${tag} $::env(CTS_TRUNK_BUFFER) $gate_x $gate_y]
  set root_net [[$root findITerm X] getNet]
  set gate_band [band_of $gate_y]
  set far [dict create]
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
    $pin disconnect
    lassign [pin_location $pin] x y
    set band [band_of $y]
    if {$band == $gate_band} {
      $pin connect $root_net
    } else {
      dict lappend far $band [list $x $y $pin]
    }
  }
  [$root findITerm A] connect $net
  set count [group_below $root_net $tag [dict size $far]]
  incr count
  dict for {band items} $far {
    set sum_x 0.0
    foreach item $items {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
    }
    lassign [lindex $::bands $band] y0 y1
    set cross [place_buffer clock_gated_${tag}_band_$band $::env(CTS_TRUNK_BUFFER) \
      [channel_x [expr {$sum_x / [llength $items]}]] [expr {$band > $gate_band ? $y0 : $y1}]]
    set cross_net [[$cross findITerm X] getNet]
    foreach item $items {
      [lindex $item 2] connect $cross_net
    }
    [$cross findITerm A] connect $root_net
    incr count
    incr count [group_below $cross_net ${tag}_band_$band]
  }
  return $count
}

set gated_count 0
set gate_index 0
foreach pin $gate_pins {
  incr gated_count [build_gated_tree [$pin getInst] $gate_index]
  incr gate_index
}
puts "clock tree: $gated_count buffers below [llength $gate_pins] clock gates"

# Each clock gate hangs on its nearest tap, which puts it at the level of the
# leaf tree roots. Where a tap has more gates than free loads, its gates are
# cut into groups by place, and each group is fed by one buffer at its
# middle. Hung on the nearest tap that still had a free load, lane 0's sample
# gate was fed from the far end of the other band and became the latest sink
# by 0.4 ns.
foreach buffer $taps {
  set tap_gates([$buffer getName]) {}
}
foreach pin $gate_pins {
  lassign [pin_location $pin] x y
  set best ""
  set distance 1e18
  foreach buffer $taps {
    lassign [$buffer getLocation] tap_x tap_y
    set gap [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$gap < $distance} {
      set distance $gap
      set best [$buffer getName]
    }
  }
  lappend tap_gates($best) [list $x $y $pin]
}
set feeder_count 0
foreach buffer $taps {
  set net [[$buffer findITerm X] getNet]
  set items $tap_gates([$buffer getName])
  set free [expr {$::env(CTS_CLUSTER_SIZE) - [load_count $net]}]
  if {[llength $items] <= $free} {
    foreach item $items {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $net
    }
    continue
  }
  set groups [split_sinks $items $::env(CTS_CLUSTER_SIZE)]
  if {[llength $groups] > $free} {
    error "clock tree: [llength $items] clock gates for [$buffer getName], which has $free free loads"
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set feeder [place_buffer clock_feeder_$feeder_count $::env(CTS_ROOT_BUFFER) \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    [$feeder findITerm A] connect $net
    set feeder_net [[$feeder findITerm X] getNet]
    foreach item $group {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $feeder_net
    }
    incr feeder_count
  }
}
puts "clock tree: [llength $gate_pins] clock gates on the taps, $feeder_count feeder buffers"

# Each SRAM clock pin hangs on the nearest ungated net with a free load
# among those that drive the leaf buffers, one buffer stage ahead of the lane
# registers around it. The write data pins are driven by the accumulate
# loop's adder and need up to 0.4 ns of hold at the fast corner, which delay
# cells inside the loop pay for at almost three times their delay at the
# slow corner. On a leaf beside the registers, lane 4's SRAM clock came
# 0.19 ns after the loop's launch at the fast corner, and the loop missed
# setup by 0.69 ns after the tree. Each pin takes two of the net's loads,
# because the routing stage gives it an antenna diode of its own.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*clock_tap_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {[lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}
foreach pin $sram_pins {
  lassign [pin_location $pin] x y
  set best ""
  set distance 1e18
  foreach net $leaves {
    if {[load_count $net] + 2 > $::env(CTS_CLUSTER_SIZE)} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set gap [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $net
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf left for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  $pin disconnect
  $pin connect $best
}
if {[load_count $trunk] != $band_count} {
  error "clock tree: [load_count $trunk] loads left on the trunk"
}

# The tree builder gives some roots up to 16 branches, over the kit's fanout
# limit of 8. Their loads are split between new buffers of at most 8 loads
# each, so every branch gains the same one stage.
estimate_parasitics -placement
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      lassign [pin_location $pin] x y
      lappend loads [list $x $y [$pin getInst]/[[$pin getMTerm] getName]]
    }
  }
  set count [llength $loads]
  if {$count <= $::env(CTS_CLUSTER_SIZE)} continue
  set groups [expr {int(ceil(double($count) / $::env(CTS_CLUSTER_SIZE)))}]
  set ordered [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $members {
      lassign $item x y pin
      lassign [split $pin /] inst mterm
      lappend pins [get_pins [$inst getName]/$mterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr split_count
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $pins \
      -location [list [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]] \
      -buffer_name clock_split_buffer_$split_count -net_name clock_split_$split_count
  }
}
puts "clock tree: $split_count buffers to split nets over the fanout limit"

# Every buffer that the tree builder placed below a tap takes the smallest
# size of CTS_BUF_LIST that keeps the clock pins that it drives under the
# slew aim. The builder drives every branch with sg13g2_buf_8, which spent
# about 7 uW more than sg13g2_buf_4 on each of the 678 leaves of release 1.2.
proc clock_input_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
    set slew [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set small_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set large_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set resized {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*clock_tap_* [$inst getName]]} continue
  if {[$inst getMaster] ne $large_buffer} continue
  $inst swapMaster $small_buffer
  lappend resized $inst
}
estimate_parasitics -placement
set restored 0
foreach inst $resized {
  if {[clock_input_slew [[$inst findITerm X] getNet]] > $::env(CTS_SINK_SLEW_AIM)} {
    $inst swapMaster $large_buffer
    incr restored
  }
}
puts "clock tree: [expr {[llength $resized] - $restored}] of [llength $resized] tree buffers sized to [$small_buffer getName]"

# Registers whose clock slew is over the aim move to the nearest leaf of the
# same tree (below the same clock gate or tap) that has a free load. Those
# left get a buffer of their own. This comes ahead of balancing, so that the
# balance rounds see the change.
proc clock_domain {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set master [[$inst getMaster] getName]
    if {$master in $::env(CLOCK_GATE_CELLS) || [string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [$inst getName]
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

estimate_parasitics -placement
set leaf_domain [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set has_register 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && ![[[$pin getInst] getMaster] isBlock]} {
      set has_register 1
      break
    }
  }
  if {$has_register} {
    dict set leaf_domain [$net getName] [clock_domain [$driver getInst]]
  }
}
set moved_count 0
set slew_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $::env(CTS_SINK_SLEW_AIM)} continue
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if {![dict exists $leaf_domain [$net getName]]} {
    lappend slew_pins $pin
    continue
  }
  set domain [dict get $leaf_domain [$net getName]]
  lassign [pin_location $db_pin] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set best ""
  dict for {name candidate_domain} $leaf_domain {
    if {$candidate_domain ne $domain || $name eq [$net getName]} continue
    set candidate [$block findNet $name]
    if {[load_count $candidate] >= $::env(CTS_CLUSTER_SIZE)} continue
    lassign [[[$candidate getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set gap [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$gap < $distance / 2} {
      set distance $gap
      set best $candidate
    }
  }
  if {$best eq ""} {
    lappend slew_pins $pin
    continue
  }
  $db_pin disconnect
  $db_pin connect $best
  incr moved_count
}
puts "clock tree: $moved_count clock pins over [expr {$::env(CTS_SINK_SLEW_AIM) * 1000}] ps moved to a nearer leaf"

estimate_parasitics -placement
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $::env(CTS_SINK_SLEW_AIM)} {
    dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# The slow pins of a net are cut into groups by place, and each group gets
# one buffer at its middle. A single buffer for all of them stood between
# pins 1 mm apart and left them at 0.39 ns of slew.
set slew_count 0
dict for {net pins} $slow_clock_pins {
  set items {}
  foreach pin $pins {
    lappend items [concat [pin_location [sta::sta_to_db_pin $pin]] [list $pin]]
  }
  foreach group [split_sinks $items $::env(CTS_CLUSTER_SIZE) [expr {$::env(CTS_GATED_SPAN) * $dbu}]] {
    set sum_x 0.0
    set sum_y 0.0
    set group_pins {}
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0] / double($dbu)}]
      set sum_y [expr {$sum_y + [lindex $item 1] / double($dbu)}]
      lappend group_pins [lindex $item 2]
    }
    incr slew_count
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins $group_pins \
      -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
      -buffer_name clock_slew_buffer_$slew_count -net_name clock_slew_$slew_count
  }
}
puts "clock tree: $slew_count buffers for clock pins still over [expr {$::env(CTS_SINK_SLEW_AIM) * 1000}] ps"

# worst setup slack of the paths that the sinks of a leaf driver launch
proc launch_slack {driver} {
  set worst 1e9
  foreach pin [$driver getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $driver} continue
    foreach output [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# drivers from a clock pin up to the root buffer, nearest first
proc driver_chain {pin} {
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    lappend chain $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# Early sinks are balanced by delay buffers placed as high in the tree as
# they can go. A buffer goes ahead of the highest driver whose sinks include
# one below the skew target and could all take one more buffer delay
# (CTS_BALANCE_STEP) without passing the latest sink, so one buffer ahead of
# a subtree serves where release 1.2 put one ahead of each of its leaves.
# A leaf whose sinks launch a path short of setup slack, and which already
# lies within the skew limit, is left early.
estimate_parasitics -placement
set delay_count 0
set subtree_count 0
set spared [dict create]
for {set round 0} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set earliest 1e9
  set latest -1e9
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    lappend arrivals [list $arrival [sta::sta_to_db_pin $pin]]
  }
  puts [format "clock tree: round %d, sinks from %.3f to %.3f ns" $round $earliest $latest]
  set floor [expr {$latest - $::env(CTS_SKEW_TARGET)}]
  if {$earliest >= $floor || $round == $::env(CTS_BALANCE_ROUNDS)} break

  # earliest and latest sink below each driver, and each driver's parent
  array unset node_min
  array unset node_max
  array unset parent
  array unset node_inst
  array unset is_leaf
  foreach item $arrivals {
    lassign $item arrival pin
    set chain [driver_chain $pin]
    set is_leaf([[lindex $chain 0] getName]) 1
    set child ""
    foreach inst $chain {
      set name [$inst getName]
      set node_inst($name) $inst
      if {![info exists node_min($name)]} {
        set node_min($name) $arrival
        set node_max($name) $arrival
      } else {
        set node_min($name) [expr {min($node_min($name), $arrival)}]
        set node_max($name) [expr {max($node_max($name), $arrival)}]
      }
      if {$child ne ""} {
        set parent($child) $name
      }
      set child $name
    }
  }

  # highest drivers first; a driver below a chosen one waits for the next round
  set chosen [dict create]
  set ranked {}
  foreach name [array names node_min] {
    set depth 0
    set up $name
    while {[info exists parent($up)]} {
      set up $parent($up)
      incr depth
    }
    lappend ranked [list $depth $name]
  }
  foreach item [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    set name [lindex $item 1]
    if {$node_min($name) >= $floor} continue
    if {$node_max($name) + $::env(CTS_BALANCE_STEP) > $latest} continue
    set up $name
    set covered 0
    while {[info exists parent($up)]} {
      set up $parent($up)
      if {[dict exists $chosen $up]} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set inst $node_inst($name)
    if {[info exists is_leaf($name)]} {
      if {$node_min($name) >= $latest - $::env(CTS_SKEW_LIMIT) && [launch_slack $inst] < $::env(CTS_LAUNCH_SLACK)} {
        dict set spared $name 1
        continue
      }
    } elseif {$node_min($name) >= $latest - $::env(CTS_SKEW_LIMIT)} {
      continue
    }
    dict set chosen $name 1
  }

  foreach name [dict keys $chosen] {
    set inst $node_inst($name)
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [pin_location $input] x y
    incr delay_count
    if {![info exists is_leaf($name)]} {
      incr subtree_count
    }
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_buffer_$delay_count -net_name clock_delay_$delay_count
  }
  estimate_parasitics -placement
}
puts "clock tree: $delay_count balance buffers, $subtree_count of them ahead of a subtree, [dict size $spared] leaves left early to spare a launch path"

write_db $::env(FLOW_DIR)/4_1_cts_tree.odb

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)
estimate_parasitics -placement

# slew, capacitance and fanout, then timing
repair_design

# The SRAM inputs need up to 1.07 ns of hold at the slow corner, which the
# accumulate loop pays for in setup. Hold is repaired at both corners even
# where setup already fails.
repair_setup $::env(SETUP_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations

# legal placement
detailed_placement

check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_setup.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/cts_hold.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $reports/cts_hold.rpt
report_cell_usage

write_db $::env(FLOW_DIR)/4_cts.odb
