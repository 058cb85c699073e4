source flow/open.tcl

read_db [file join $results final.odb]

# SHIFT HOLD
# Lists the shift-mode hold endpoints of the routed design that are within
# the margin, timed with sign-off's extraction, so that the ECO can put a
# delay cell in front of each. The ECO itself runs in func mode, and a
# session cannot change mode.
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
read_spef -corner slow [file join $results signoff_spef slow_1p08V_125C.spef]
read_spef -corner fast [file join $results signoff_spef fast_1p32V_m40C.spef]

set eco_reports [file join $reports eco]
file mkdir $eco_reports
set hold_margin 0.03
set pins {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes $corner -format end -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $hold_margin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      continue
    }
    if {[sta::find_pin $pin] eq "NULL"} {
      error "shift hold endpoint $pin not found"
    }
    if {$slack < -0.2} {
      error "shift hold miss of $slack ns at $pin is more than one delay cell mends"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
}
set channel [open [file join $eco_reports shift_hold_pins.txt] w]
foreach pin $pins {
  puts $channel $pin
}
close $channel
puts "shift hold endpoints within $hold_margin ns: [llength $pins]"
