# usage: ODB=DATABASE openroad -exit -no_init scripts/check_unloaded.tcl

proc fail {text} {
  puts "unloaded: FAIL, $text"
  exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq "" || ![file exists $::env(ODB)]} {
  fail "no database ([expr {[info exists ::env(ODB)] ? $::env(ODB) : {ODB not set}}])"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(ODB)"
}

# physical cells that drive nothing by design
set exempt_names {sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set exempt_types {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER CORE_TIEHIGH CORE_TIELOW \
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc exempt {master} {
  foreach pattern $::exempt_names {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return [expr {[$master getType] in $::exempt_types}]
}

# A load is an input pin of another instance or a port of the block. A cell
# whose outputs reach only its own inputs serves nothing either.
proc loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ni {OUTPUT INOUT}} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $inst && [$sink getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} {
        return 1
      }
    }
  }
  return 0
}

set checked 0
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[exempt $master]} {
    continue
  }
  incr checked
  if {![loaded $inst]} {
    lappend unloaded [list [$master getName] [$inst getName]]
  }
}
if {$checked == 0} {
  fail "no cells to check in $::env(ODB)"
}

# listing, then counts by master and by name prefix
set by_master [dict create]
set by_prefix [dict create]
foreach entry [lsort -index 0 $unloaded] {
  lassign $entry master name
  puts "unloaded: $master $name"
  dict incr by_master $master
  regsub {[0-9_]+$} $name {} prefix
  if {$prefix eq ""} {
    set prefix "(synthesized)"
  }
  dict incr by_prefix $prefix
}
foreach master [lsort [dict keys $by_master]] {
  puts [format "unloaded by master: %-24s %6d" $master [dict get $by_master $master]]
}
foreach prefix [lsort [dict keys $by_prefix]] {
  puts [format "unloaded by prefix: %-24s %6d" $prefix [dict get $by_prefix $prefix]]
}

set count [llength $unloaded]
if {$count > 0} {
  fail "$count of $checked cells drive no load in $::env(ODB)"
}
puts "unloaded: PASS, none of $checked cells is without a load in $::env(ODB)"
