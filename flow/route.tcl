source flow/open.tcl

read_db [file join $results 4_cts.odb]

# CORNERS
set cell_lib(fast) [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  set macro_lib(fast,$master) [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}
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
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# Worst and total slack of each path group, at each corner, for setup and hold.
proc report_slack {title file} {
  set channel [open $file a]
  puts $channel "$title\n"
  puts $channel [format "%-6s %-6s %-14s %9s %11s %8s" corner check group wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint
      set text [sta::redirect_string_end]
      set groups {}
      foreach line [split $text \n] {
        if {[regexp {group (\S+)\s*$} $line -> group]} {
          lappend groups $group
          set worst($group) ""
          set total($group) 0.0
          set failing($group) 0
        } elseif {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$worst($group) eq "" || $slack < $worst($group)} {
            set worst($group) $slack
          }
          if {$slack < 0} {
            set total($group) [expr {$total($group) + $slack}]
            incr failing($group)
          }
        }
      }
      foreach group $groups {
        puts $channel [format "%-6s %-6s %-14s %9.3f %11.3f %8d" $corner $check $group $worst($group) \
          $total($group) $failing($group)]
      }
    }
  }
  puts $channel ""
  close $channel
}

set timing_file [file join $reports route_timing.txt]
file delete $timing_file

# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# into and out of them that the GDS breaks. Every SRAM input gets a diode
# beside its pin, and every gate that an SRAM output drives gets one beside it.
# Inputs from a tie cell are left out, since the tie sits at the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sites {}
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
          set tied 1
        }
      }
      if {!$tied} {
        set box [$iterm getBBox]
        lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend sites [[$load getInst] getLocation]
        }
      }
    }
    foreach site $sites {
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diode_count]
      $diode setLocation {*}$site
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_count
    }
  }
}
puts "SRAM antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep more of their tracks
# in reserve than the upper layers, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file [file join $reports route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_slack "After global route (global-route parasitics)" $timing_file

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5
check_antennas -report_file [file join $reports route_antenna.txt]

# DETAILED ROUTE
detailed_route -output_drc [file join $reports route_drc.rpt] -save_guide_updates -verbose 1

# The detailed wires differ from the guides, so a few nets break the antenna
# rule again. Diodes go on them and the router mends them, for up to three rounds.
set round 0
while {[check_antennas -report_file [file join $reports route_antenna.txt]] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc [file join $reports route_drc.rpt] -save_guide_updates -verbose 1
  incr round
}

# The router's patches are lost once parasitics are extracted, so the
# database is written first.
write_db [file join $results 5_route.odb]

# REPORTS
# One extraction serves both corners, so the fast corner's hold is judged
# with nominal rather than minimum RC here.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 5_route.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $results 5_route.spef]
}
report_slack "After detailed route (extracted parasitics)" $timing_file
set channel [open $timing_file a]
puts $channel "instances [llength [$block getInsts]], SRAM antenna diodes $diode_count"
close $channel
report_design_area >> $timing_file
