source flow/open.tcl

# LIMIT MARGIN ON THE ECO'S OWN NETS
# The nets that the ECO's repairs create have no extracted parasitics, so
# repair_design judged them by their pins alone: in run g16 two new buf_1
# drove 377 and 306 fF in sign-off, against 300. Run again on an extraction,
# repair_design put another buf_1 on the same long net, which was as far over
# once routed. This stage reads the ECO database with the ECO's own
# extraction, and swaps the driver of each pin within 5% of its capacitance or
# slew limit for the next larger cell of its family: the net stays as it is
# routed, so its extracted load still holds. The changed cells are placed and
# routed, the database is written again, and its new extraction must leave no
# pin inside the margin. This is a session of its own because
# extract_parasitics drops the router's patches from every wire, so nothing
# may be written after it.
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

# MARGIN
# The specification keeps every pin 5% under its capacitance and slew limits,
# since sign-off extracts afresh and reads some nets above this extraction.
# The timer reports the pin whose slack is the smallest share of its limit, so
# pins are taken one at a time while that share is under the margin.
set limit_margin 0.05

proc worst_pin {check} {
  sta::redirect_string_begin
  report_check_types -$check
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\((VIOLATED|MET)\)} $line -> pin]} {
      return $pin
    }
  }
  error "no pin in the $check report:\n$text"
}

proc pins_inside_margin {} {
  global limit_margin
  set pins {}
  foreach check {max_capacitance max_slew} {
    set ratio [expr {$check eq "max_capacitance" ? [sta::max_capacitance_check_slack_limit] : [sta::max_slew_check_slack_limit]}]
    if {$ratio < $limit_margin} {
      lappend pins [worst_pin $check]
    }
  }
  return [lsort -unique $pins]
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

# A slew report names a load pin, such as an SRAM input, so the net's driver
# is the cell to swap.
proc upsize_driver {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "$pin_name is not a pin of the design"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    set driver ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
    if {$driver eq ""} {
      error "$pin_name is inside the limit margin, and its net has no cell driver"
    }
    set pin [sta::find_pin $driver]
    set pin_name $driver
  }
  set inst [$pin instance]
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
    error "$pin_name is inside the limit margin, and its cell $master has no larger size"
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
    error "$pin_name is inside the limit margin, and its cell $master has no larger size"
  }
  replace_cell $inst [lindex $larger 0]
  puts "upsized [get_full_name $inst] from $master to [lindex $larger 0]"
  return [[sta::sta_to_db_inst $inst] getName]
}

set over [pins_inside_margin]
puts "limit margin on the ECO's extraction: [llength $over] pins inside"
if {[llength $over] == 0} {
  exit
}
report_check_types -max_capacitance -max_slew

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
  if {[incr steps] > 200} {
    error "pins still inside the limit margin after 200 swaps: $over"
  }
  foreach pin_name $over {
    lappend resized [upsize_driver $pin_name]
  }
  set over [pins_inside_margin]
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
set over [pins_inside_margin]
if {[llength $over]} {
  report_check_types -max_capacitance -max_slew
  error "pins inside the limit margin after the drivers were upsized and routed: $over"
}
puts "limit margin after sizing and routing: no pin inside"
report_clock_slack [file join $eco_reports after.txt]
