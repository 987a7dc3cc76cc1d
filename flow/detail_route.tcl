source flow/load.tcl
source flow/antenna.tcl

# The router's result follows the order of the database's objects, and that
# order differed between two runs whose netlist, placement and guides were
# the same (first-pass violations 14,459 and 14,529). Routing therefore
# starts from the DEF, which lists every object by name, and from the guides
# sorted by net.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/5_1_grt.def
connect_supplies
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set file [open $::env(FLOW_DIR)/5_1_grt.guide]
set guides [dict create]
set net ""
foreach line [split [read $file] "\n"] {
  if {$line eq "" || $line eq "("} continue
  if {$line eq ")"} {
    set net ""
  } elseif {$net eq ""} {
    set net $line
    dict set guides $net {}
  } else {
    dict lappend guides $net $line
  }
}
close $file
set file [open $::env(FLOW_DIR)/5_2_sorted.guide w]
foreach net [lsort [dict keys $guides]] {
  puts $file "$net\n("
  foreach line [lsort [dict get $guides $net]] {
    puts $file $line
  }
  puts $file ")"
}
close $file
read_guides $::env(FLOW_DIR)/5_2_sorted.guide
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Fill cells go in before detailed routing, which then routes around them.
# Decap cells are left out because they break M1.b next to some cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas that detailed routing left are repaired, and the changed nets
# routed again
set pass 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $pass < $::env(ANTENNA_PASSES)} {
  incr pass
  antenna_pass $reports/route_antennas.rpt route
}
global_connect

report_design_area
write_db $::env(FLOW_DIR)/5_route.odb

save_image -width 2000 $::env(FLOW_DIR)/5_route.png
