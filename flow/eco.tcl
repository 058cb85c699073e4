source flow/open.tcl

read_db [file join $results final.odb]

# CORNERS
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
# The parasitics are sign-off's own extraction of final.odb, with maximum RC at
# the slow corner and minimum at the fast one, copied by the make rule.
read_spef -corner slow [file join $results signoff_spef slow_1p08V_125C.spef]
read_spef -corner fast [file join $results signoff_spef fast_1p32V_m40C.spef]

set block [ord::get_db_block]
set eco_reports [file join $reports eco]
file mkdir $eco_reports
report_clock_slack [file join $eco_reports before.txt]

remove_fillers
global_route -start_incremental

# CAPACITANCE
# A few buffers that the power recovery downsized drive long nets over the
# 300 fF limit once extracted, which global routing's estimate did not show.
# They are mended first, while every net still has its global route.
repair_design -cap_margin 10 -slew_margin 10

# SETUP
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# SHIFT HOLD
# The shift-mode session before this one lists the hold endpoints within its
# margin, and each gets a delay cell in front of it.
set pin_file [file join $eco_reports shift_hold_pins.txt]
set channel [open $pin_file]
set shift_pins [split [string trim [read $channel]] \n]
close $channel
set delayed 0
foreach name $shift_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$pin_file names $name, which is not in the design"
  }
  # Plain names: an escaped bracket in a new net name breaks the SPEF reader.
  set base [string map {\\ "" . _ [ _ ] _ $ _ / _} $name]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name ${base}_hold -net_name ${base}_hold_net
  incr delayed
}
puts "shift hold delay cells: $delayed"

# STRICT ANTENNA DIODES
# check_antennas judges a gate by the LEF's gate area and counts a driver that
# a higher metal joins as protection, so the strict deck (make antenna-strict)
# can still mark a gate whose net runs far on Metal4 and Metal5. Each gate pin
# in flow/eco_antenna_pins.txt gets a diode beside its cell, and its net is
# routed again. The list holds the pins that the strict deck marked on the
# routed layout without it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set channel [open flow/eco_antenna_pins.txt]
set diodes 0
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> inst_name pin_name]} {
    error "flow/eco_antenna_pins.txt: no instance and pin in '$line'"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "flow/eco_antenna_pins.txt names $inst_name $pin_name, which is not in the design"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "$inst_name $pin_name is on no signal net"
  }
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr diodes
}
close $channel
global_connect
puts "strict antenna diodes: $diodes"

# Locking the routed cells left no legal site for the delay cells beside the
# synchronizers (DPL-0036), so neighbours may move a little.
detailed_placement
check_placement -verbose

# REROUTE
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc [file join $eco_reports route_drc.rpt] -verbose 1

# ANTENNAS
# The chain-head delay cells can sit far from their port buffer, and the new
# net into a delay cell broke the antenna rule on Metal3 in one run. Fill is
# taken out so that diodes find room, for up to three rounds.
set antenna_file [file join $eco_reports antenna.txt]
set round 0
while {[check_antennas -report_file $antenna_file] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc [file join $eco_reports route_drc.rpt] -verbose 1
  incr round
}
set antenna_nets [check_antennas -report_file $antenna_file]
if {$antenna_nets > 0} {
  error "$antenna_nets nets still break the antenna rule after $round rounds"
}

# VIEWS
set eco_results [file join $results eco]
file mkdir $eco_results
write_db [file join $eco_results final.odb]
write_def [file join $eco_results final.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $eco_results final.v]

extract_corners {slow fast} [file join $eco_results eco]
report_clock_slack [file join $eco_reports after.txt]
