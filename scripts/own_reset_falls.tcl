# The flow's setup slack on the ECO database, with and without the own-pin
# synchronizers' falls. Used for runs/signoff-10.rst.
source flow/open.tcl

read_db [file join $results eco final.odb]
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
foreach corner {slow fast} {
  read_spef -corner $corner [file join $results eco eco_$corner.spef]
}

set out [file join $reports own_reset_falls]
file mkdir $out
report_clock_slack [file join $out with.txt]

# No clock edge makes these flops' Q fall, since the first flop's D is tied
# high and the pin clears both flops directly.
foreach sync {u_rst_frm u_rst_mem u_rst_ready} {
  set pins [get_pins $sync.stage2*/Q]
  if {[llength $pins] != 1} {
    error "no single second flop in $sync"
  }
  set_false_path -fall_through $pins
}
report_clock_slack [file join $out without.txt]
