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
time_reset_assertion
set_corner_rc {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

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

# REPAIR AT GLOBAL ROUTE
# The global-route estimate tracks extraction, so setup and hold are repaired
# on it, and cells on paths with slack to spare are downsized to save power.
# Downsizing left port buffers and a delay cell over the capacitance and slew
# limits, so slew and capacitance are repaired once more after it, with the
# margins of placement, since global routing reads long nets' capacitance
# 12% under extraction. Each repair is legalized and rerouted incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# Power recovery leaves the drivers of long nets at their size. The estimate
# reads those nets under extraction, and in release 1.1 recovery turned their
# drivers into buf_1 cells that extraction then read 1.15 ns slower on clk_frm
# than global route did. A net counts as long from 200 um of pin bounding box.
set long_net_um 200
set held_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span < $long_net_um} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend held_drivers $inst
    }
  }
}
puts "power recovery: [llength $held_drivers] drivers of nets from $long_net_um um held at their size"
repair_timing -recover_power 100 -setup_margin 0.3
foreach inst $held_drivers {
  $inst setDoNotTouch 0
}
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_slack "After repair at global route (global-route parasitics)" $timing_file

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
extract_corners {slow fast} [file join $results 5_route]
report_slack "After detailed route (extracted parasitics)" $timing_file
set channel [open $timing_file a]
puts $channel "instances [llength [$block getInsts]], SRAM antenna diodes $diode_count"
close $channel
report_design_area >> $timing_file
