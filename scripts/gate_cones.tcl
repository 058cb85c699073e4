# SETTINGS
set database build/chain_router/3_place.odb
if {[info exists ::env(GATE_CONES_DB)]} {
  set database $::env(GATE_CONES_DB)
}
set forbidden {u_tracker.tag_frame* u_tracker.tag_due* u_north.nf_target*}
if {[info exists ::env(GATE_CONES_FORBIDDEN)]} {
  set forbidden $::env(GATE_CONES_FORBIDDEN)
}
if {![file exists $database]} {
  puts "FAIL gate_cones: $database is missing"
  exit 1
}

read_db $database

# ENABLE CONES
# The registers, macros and ports that start each functional gate's enable,
# found backwards through combinational cells.
proc cone_starts {net} {
  set starts {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend starts [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]} {
        lappend starts [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $starts
}

set gates 0
set failures {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp {^u_ctl_(frm|mem)\.} [$inst getName]]} {
    continue
  }
  incr gates
  foreach name [cone_starts [[$inst findITerm GATE] getNet]] {
    foreach pattern $forbidden {
      if {[string match $pattern $name]} {
        lappend failures "[$inst getName]: enable starts at $name"
      }
    }
  }
}

# VERDICT
if {$gates == 0} {
  puts "FAIL gate_cones: no functional clock gate in $database"
  exit 1
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL gate_cones: $failure"
}
if {[llength $failures] > 0} {
  puts "FAIL gate_cones: [llength $failures] enable cones start at the compare ($forbidden)"
  exit 1
}
puts "PASS gate_cones: the enables of $gates functional clock gates start at none of $forbidden"
exit 0
