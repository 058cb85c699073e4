source flow/open.tcl

# CAPACITANCE ON THE ECO'S OWN NETS
# The nets that the ECO's repairs create have no extracted parasitics, so
# repair_design judged them by their pins alone: in run g16 two new buf_1
# drove 377 and 306 fF once extracted, against 300. Run again on an
# extraction, repair_design put another buf_1 on the same long net, which was
# as far over once routed. This stage reads the ECO database with the ECO's
# own extraction, and swaps each driver over its limit for the next larger
# cell of its family until none is over: the net stays as it is routed, so its
# extracted load still holds. That extraction reads above sign-off's on such
# nets (361 against 322 fF on the worst of g16). The changed cells are placed
# and routed, the database is written again, and its new extraction must have
# no pin over. This is a session of its own because extract_parasitics drops
# the router's patches from every wire, so nothing may be written after it.
set eco_results [file join $results eco]
set eco_reports [file join $reports eco]
read_db [file join $eco_results final.odb]

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner $macro_lib($corner,$master)
  }
}
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set spef_prefix [file join $eco_results eco]
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}

proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  if {[llength $pins] != [sta::max_capacitance_violation_count]} {
    error "read [llength $pins] capacitance violators where the timer counts [sta::max_capacitance_violation_count]:\n$text"
  }
  return $pins
}

proc barred {cell} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc upsize_driver {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "capacitance violator $pin_name is not a pin of the design"
  }
  set inst [$pin instance]
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    error "$pin_name is over its capacitance limit, and its cell $master has no larger size"
  }
  set larger {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size
        && ![barred $name]
        && ($larger eq "" || $other < [lindex $larger 1])} {
      set larger [list $name $other]
    }
  }
  if {$larger eq ""} {
    error "$pin_name is over its capacitance limit, and its cell $master has no larger size"
  }
  replace_cell $inst [lindex $larger 0]
  puts "upsized [get_full_name $inst] from $master to [lindex $larger 0]"
  return [[sta::sta_to_db_inst $inst] getName]
}

set over [capacitance_violators]
puts "capacitance on the ECO's extraction: [llength $over] pins over"
if {[llength $over] == 0} {
  exit
}
report_check_types -max_capacitance -violators

# SIZING
# Global routing must be in incremental mode before the first swap. The swaps
# and the legalisation move cells whose wires the router keeps unless they are
# taken off, which broke the connectivity of the swapped cells' nets once.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set location {}
foreach inst [$block getInsts] {
  dict set location [$inst getName] [$inst getLocation]
}
set resized {}
set steps 0
while {[llength $over]} {
  if {[incr steps] > 4} {
    error "[llength $over] pins still over their capacitance limit after four sizes: $over"
  }
  foreach pin_name $over {
    lappend resized [upsize_driver $pin_name]
  }
  set over [capacitance_violators]
}
detailed_placement
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $resized $name] >= 0
      || ([dict exists $location $name] && [dict get $location $name] ne [$inst getLocation])} {
    lappend moved $inst
  }
}
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "sizing: [llength $resized] cells swapped, [llength $moved] cells moved or swapped, [llength $rerouted] nets rerouted"

# REROUTE
global_route -end_incremental
filler_placement $fill
global_connect
detailed_route -output_drc [file join $eco_reports route_size_drc.rpt] -verbose 1
set antenna_file [file join $eco_reports antenna_size.txt]
set round 0
while {[check_antennas -report_file $antenna_file] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_placement
  filler_placement $fill
  global_connect
  detailed_route -output_drc [file join $eco_reports route_size_drc.rpt] -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $antenna_file]
if {$antenna_nets > 0} {
  error "$antenna_nets nets still break the antenna rule after $round rounds"
}

# VIEWS
write_db [file join $eco_results final.odb]
write_def [file join $eco_results final.def]
write_verilog -remove_cells $fill [file join $eco_results final.v]

extract_corners {slow fast} $spef_prefix
set over [capacitance_violators]
if {[llength $over]} {
  report_check_types -max_capacitance -violators
  error "[llength $over] pins over their capacitance limit after the drivers were upsized and routed: $over"
}
if {[sta::max_slew_violation_count] > 0} {
  report_check_types -max_slew -violators
  error "[sta::max_slew_violation_count] pins over their slew limit after the drivers were upsized and routed"
}
puts "capacitance after sizing and routing: no pin over"
report_clock_slack [file join $eco_reports after.txt]
