source flow/open.tcl

open_checkpoint 3_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE SHARING
# The floorplan gives every constant pin its own tie cell, which global
# placement puts beside its load. Ties of one kind in a 50 um square now share
# one cell for up to eight loads, the library's fanout limit.
set tie_pin [dict create {*}$tie_low {*}$tie_high]
set tie_bin [expr {50 * $dbu}]
set tie_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $tie_pin $master]} {
    lassign [$inst getLocation] x y
    dict lappend tie_groups [list $master [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] $inst
  }
}
set ties_removed 0
dict for {key ties} $tie_groups {
  set pin [dict get $tie_pin [lindex $key 0]]
  set kept_net ""
  foreach tie $ties {
    set net [[$tie findITerm $pin] getNet]
    set loads [lsearch -all -inline -not [$net getITerms] [$tie findITerm $pin]]
    if {$kept_net eq "" || $kept_loads + [llength $loads] > 8} {
      set kept_net $net
      set kept_loads [llength $loads]
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $kept_net
    }
    incr kept_loads [llength $loads]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "tie cells removed: $ties_removed"

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so test_mode and scan_en get theirs by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The clock ports get a buffer of their own, which keeps the block's port
# pins off the clock gates and the controllers' own flops.
foreach port {clk_frm clk_mem} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# DESIGN REPAIR
# Every mode holds scan_en by case analysis, which hides its 5,700 loads from
# repair, so the case is lifted while the fanout limit is repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
time_reset_assertion
repair_timing -setup -setup_margin 0.05

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# REPORTS
estimate_parasitics -placement
report_clock_slack [file join $reports place_timing_func.txt]

set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open [file join $reports place_area.txt] w]
puts $report [format "placed cells %d, cell area %.0f um2, utilization %.1f %%" $cell_count $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db [file join $results 3_place.odb]
write_def [file join $results 3_place.def]
