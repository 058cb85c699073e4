source flow/open.tcl

read_db [file join $results 3_place.odb]

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one in one session,
# so both corners' Liberty is read, the SRAMs' included. The SRAM views have
# no fast corner at -40 C, only at -55 C.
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
read_constraints flow/sdc/func.sdc
set_corner_rc {slow fast}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE ROOTS
# Each tree starts at the net on which a clock controller drives the register
# clock pins, the output of the controller's clock mux.
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^u_ctl_(frm|mem)\.} [[$iterm getInst] getName] -> domain]} {
      set root($domain) $net
    }
  }
  if {[info exists root(frm)] && [info exists root(mem)]} {
    break
  }
}
foreach domain {frm mem} {
  if {![info exists root($domain)]} {
    error "no register is clocked from u_ctl_$domain"
  }
  puts "clk_$domain tree root [$root($domain) getName]"
}

# CONTROLLERS IN PLACE
# The tree builder moves the driver of a root net to the middle of its sinks,
# which left the controller's NAND2 driving 400 um of trunk, so the
# controllers are fixed where they were placed.
foreach inst [$block getInsts] {
  if {[regexp {^u_ctl_(frm|mem)\.} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# GATED GROUPS
# Each functional clock gate sits at the centre of its flops.
source flow/gated_tree.tcl
puts "functional clock gates centred: [center_gates $block]"
# Eight flops within 80 um gave 207 ps of clock slew at the typical corner,
# and six 151 ps at one gate.
puts "copies of gates with more than five flops or a wide span: [clone_gates $block 5 60]"
detailed_placement

# The copies share their gate's enable and test enable, so those nets are
# buffered again. Every mode holds scan_en by case analysis, which hides the
# test-enable nets from the repair, so it is released while the repair runs.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks and the trunk is buffered every 200 um. The tree builder puts
# the gates and SRAMs on a tree of their own, balanced against the registers'
# tree at its root, and clusters them as it clusters the registers.
clock_tree_synthesis -clk_nets [list [$root(frm) getName] [$root(mem) getName]] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 300 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
report_cts -out_file [file join $reports cts_tree.txt]

# ROOT BUFFERS
# A buffer beside each mux output drives the wire to the top of the tree. It
# goes in after the tree, because the tree builder skips a root net that a
# buffer already drives (CTS-0105).
foreach domain {frm mem} {
  foreach iterm [$root($domain) getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$root($domain) getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_${domain}_root -net_name clk_${domain}_trunk
}

# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_propagated_clock [all_clocks]
time_reset_assertion

detailed_placement
estimate_parasitics -placement

set timing_file [file join $reports cts_timing.txt]
file delete $timing_file
report_slack "After the tree, before repair" $timing_file

# TIMING REPAIR
# Hold is repaired to 50 ps beyond the uncertainty, to cover the step from
# placement estimates to extracted parasitics.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_slack "After repair" $timing_file
set channel [open $timing_file a]
puts $channel "instances [llength [$block getInsts]]"
close $channel
report_design_area >> $timing_file

write_db [file join $results 4_1_cts.odb]
