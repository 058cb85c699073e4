source flow/open.tcl

read_db [file join $results 4_1_cts.odb]

# SHIFT MODE
# Shift paths run from flop to flop along the chains with little logic, and
# the Gray pointer synchronizers see both of their sides on clk_scan, so hold
# is repaired in shift mode in a session of its own. OpenSTA keeps adding to
# the constraints that it has read, so a second mode cannot follow the first
# in one session.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner $macro_lib($corner,$master)
  }
}
set ::clock_tree_built 1
read_constraints flow/sdc/shift.sdc
set_propagated_clock [all_clocks]
set_corner_rc {slow fast}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set timing_file [file join $reports shift_hold_timing.txt]
file delete $timing_file
estimate_parasitics -placement
report_slack "Shift mode after the tree, before repair" $timing_file

# HOLD REPAIR
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_slack "Shift mode after repair" $timing_file
set channel [open $timing_file a]
puts $channel "instances [llength [$block getInsts]]"
close $channel

write_db [file join $results 4_cts.odb]
