source flow/config.tcl

# SETTINGS
# A pin that falls alone clears the crossing state of the other domain from the second flop
# of its synchronizer, at an edge of that domain's clock. The clear must reach every cleared
# flop and pass from its Q to every register and gate enable behind it within the cycle, and
# must not reach them before their hold time at the same edge. STA leaves out the arcs from a
# clear pin to Q by default, so they are enabled here and every path that starts at one of
# those second flops is judged. A margin may be asked through the environment, never a loss.
source flow/sdc/grades.sdc
set margin 0.0
if {[info exists ::env(RESET_TIMING_MARGIN_NS)]} {
  if {$::env(RESET_TIMING_MARGIN_NS) < 0} {
    puts "FAIL reset_assert_timing: RESET_TIMING_MARGIN_NS = $::env(RESET_TIMING_MARGIN_NS) is below zero"
    exit 1
  }
  set margin $::env(RESET_TIMING_MARGIN_NS)
}

foreach name {RESET_TIMING_DB RESET_TIMING_PARASITICS RESET_TIMING_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL reset_assert_timing: $name is not set"
    exit 1
  }
}
set spef(slow) [file join $::env(RESET_TIMING_PARASITICS) slow_1p08V_125C.spef]
set spef(fast) [file join $::env(RESET_TIMING_PARASITICS) fast_1p32V_m40C.spef]
foreach file [list $::env(RESET_TIMING_DB) $spef(slow) $spef(fast)] {
  if {![file exists $file]} {
    puts "FAIL reset_assert_timing: $file is missing"
    exit 1
  }
}

# DESIGN AT THE SLOW AND FAST CORNERS
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner $macro_lib($corner,$master)
  }
}
read_db $::env(RESET_TIMING_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

if {[info commands sta::set_preset_clr_arcs_enabled] eq ""} {
  puts "FAIL reset_assert_timing: this OpenSTA has no sta::set_preset_clr_arcs_enabled"
  exit 1
}
sta::set_preset_clr_arcs_enabled 1

# LAUNCHING FLOPS
set block [ord::get_db_block]
set starts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rst_x(frm|mem)\.stage2} [$inst getName]]} {
    lappend starts [$inst getName]
  }
}
if {[llength $starts] != 2} {
  puts "FAIL reset_assert_timing: [llength $starts] second flops of u_rst_xfrm and u_rst_xmem found, not 2"
  exit 1
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# PATHS
# Endpoints at a clear pin are the recovery and removal checks that sign-off times already.
# Every other endpoint is reached through a clear arc. A register that the same reset clears is
# held in reset for the whole pulse, so its data input is left out, and every other endpoint
# (registers of the surviving state, gate enables, macro pins, ports) is judged here.
set failures {}
set rows {}
set paths_file [file rootname $::env(RESET_TIMING_REPORT)]_paths.txt
set paths_channel [open $paths_file w]
close $paths_channel
foreach start $starts {
  set clock_pin [get_pins "[string map {\\ {}} $start]/CLK"]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -from $clock_pin -path_delay $delay -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set through 0
    set clears 0
    set held 0
    set worst none
    set worst_end ""
    set cleared {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      set port [get_property $pin lib_pin_name]
      if {$port eq "RESET_B" || $port eq "SET_B"} {
        incr clears
        dict set cleared [pin_instance $pin] 1
      }
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      set port [get_property $pin lib_pin_name]
      if {$port eq "RESET_B" || $port eq "SET_B"} {
        continue
      }
      if {[dict exists $cleared [pin_instance $pin]]} {
        incr held
        continue
      }
      incr through
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name $pin]
      }
    }
    if {$through == 0} {
      lappend failures "$start: no $delay path passes a clear arc to a register it does not clear ($clears clear pins reached, $held held)"
      lappend rows [list $start $delay $clears $held 0 none ""]
      continue
    }
    if {$worst < $margin} {
      lappend failures [format "%s: %s slack %.3f ns at %s, under %.3f ns" $start $delay $worst $worst_end $margin]
    }
    lappend rows [list $start $delay $clears $held $through $worst $worst_end]
    set group [expr {$delay eq "max" ? "-path_delay max" : "-path_delay min"}]
    set paths_channel [open $paths_file a]
    puts $paths_channel "# $start, $delay, corner $corner"
    close $paths_channel
    report_checks -from $clock_pin -to [get_pins $worst_end] {*}$group -corner $corner \
      -format full_clock_expanded -digits 3 >> $paths_file
  }
}

# REPORT
set report [open $::env(RESET_TIMING_REPORT) w]
puts $report "Generated by scripts/reset_assert_timing.tcl from $::env(RESET_TIMING_DB) with the parasitics in $::env(RESET_TIMING_PARASITICS)."
puts $report [format "Grade %s: clk_frm %.3f ns, clk_mem %.3f ns. Setup at the slow corner, hold at the fast corner, margin %.3f ns.\n" \
  $grade $frm_period $mem_period $margin]
puts $report [format "%-28s %5s %10s %10s %8s %10s  %s" launch check clear_pins held_ends judged slack_ns endpoint]
foreach row $rows {
  lassign $row start delay clears held through worst worst_end
  if {$worst ne "none"} {
    set worst [format %.3f $worst]
  }
  puts $report [format "%-28s %5s %10d %10d %8d %10s  %s" [string map {\\ {}} $start] \
    [expr {$delay eq "max" ? "setup" : "hold"}] $clears $held $through $worst $worst_end]
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS reset_assert_timing"
}
close $report

set channel [open $::env(RESET_TIMING_REPORT)]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
