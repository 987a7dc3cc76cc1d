# usage: ODB=DATABASE LEF=OUT.lef NETLIST=OUT.pg.v openroad -exit -no_init scripts/views/abstract.tcl

foreach name {ODB LEF NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "abstract: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(ODB)

# Every layer that the block draws on is closed over the whole die, and the
# supply straps on TopMetal1 come out as the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Fill has no signal pin and no device that LVS compares, so it is left out
# as in the final netlist.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill $::env(NETLIST)
puts "abstract: $::env(LEF) and $::env(NETLIST) written, [llength $fill] masters without signals left out"
