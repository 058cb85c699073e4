source flow/config.tcl

# SETTINGS
# The windows are derived in the plan (Clock controllers, Settling of scan_en).
# The fall window follows the clk_frm period of the grade that GRADE names.
# They can be narrowed through the environment, never widened.
source flow/sdc/grades.sdc
set fall_window [expr {6 * $frm_period}]  ;# six clk_frm cycles, the synchronizer's best case
set rise_window 40.0                      ;# one clk_scan cycle
set port_budget 16.0                      ;# scan port budget outside the block
set fall_uncertainty $frm_setup_uncertainty
set rise_uncertainty 1.2                  ;# 3% of the clk_scan period
foreach {variable name} {fall_window SCAN_EN_FALL_WINDOW_NS rise_window SCAN_EN_RISE_WINDOW_NS} {
  if {[info exists ::env($name)]} {
    if {$::env($name) > [set $variable]} {
      puts "FAIL scan_en_window: $name = $::env($name) ns is wider than [set $variable] ns"
      exit 1
    }
    set $variable $::env($name)
  }
}
set fall_bound [expr {$fall_window - $port_budget - $fall_uncertainty}]
set rise_bound [expr {$rise_window - $port_budget - $rise_uncertainty}]

foreach name {SCAN_EN_DB SCAN_EN_SPEF SCAN_EN_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan_en_window: $name is not set"
    exit 1
  }
}
foreach file [list $::env(SCAN_EN_DB) $::env(SCAN_EN_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL scan_en_window: $file is missing"
    exit 1
  }
}

# DESIGN AT THE SLOW CORNER
read_db $::env(SCAN_EN_DB)
read_liberty $cell_lib(slow)
foreach master $macro_masters {
  read_liberty $macro_lib(slow,$master)
}
read_spef $::env(SCAN_EN_SPEF)

# CAPTURE MODE WITH SCAN_EN FREE
# Capture mode holds scan_en at 0, so its tree is timed in no mode. Here it
# is released and bounded from the port, with the library setup or recovery
# time of every endpoint. Clock latency is left out on both sides, since the
# port budget counts from the mean clock arrival.
set ::clock_tree_built 1
read_sdc flow/sdc/capture.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_max_delay $fall_bound -ignore_clock_latency -fall_from [get_ports scan_en]
set_max_delay $rise_bound -ignore_clock_latency -rise_from [get_ports scan_en]

# TARGETS
# Every scan flop's enable, the SCE pin of every functional clock gate, and
# every controller pin that the port reaches. The controllers' own gates have
# SCE tied low and fall under the controllers.
set block [ord::get_db_block]
set enables {}
set gate_enables {}
set controller_ends {}
set controller_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_ctl_(frm|mem)\.} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend controller_pins "$name/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    lappend enables "$name/SCE"
  } elseif {[regexp {^sg13g2_slgcp} $master]} {
    lappend gate_enables "$name/SCE"
  }
}
if {[llength $enables] == 0} {
  puts "FAIL scan_en_window: no scan flop in $::env(SCAN_EN_DB)"
  exit 1
}

sta::find_timing 1
proc worst {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

set failures {}
set rows {}

# SCAN ENABLES
# Scan flops and functional clock gates take their domain from the clocks at
# their CLK pin.
proc judge_enables {pins domain kind} {
  global failures rows
  set worst_fall none
  set worst_rise none
  set count 0
  set unreached 0
  foreach pin $pins {
    set clocks [get_property [get_pins [file dirname $pin]/CLK] clocks]
    if {[lsearch -exact [get_property $clocks full_name] clk_$domain] < 0} {
      continue
    }
    incr count
    set fall [worst $pin arrival_max_fall]
    set rise [worst $pin arrival_max_rise]
    set slack [worst $pin slack_max]
    if {$fall eq "none" || $rise eq "none" || $slack eq "none"} {
      incr unreached
      continue
    }
    if {$worst_fall eq "none" || $fall > $worst_fall} {
      set worst_fall $fall
    }
    if {$worst_rise eq "none" || $rise > $worst_rise} {
      set worst_rise $rise
    }
    if {$slack < 0} {
      lappend failures [format "%s: slack %.3f ns" $pin $slack]
    }
  }
  if {$unreached > 0} {
    lappend failures "$unreached SCE pins of clk_$domain $kind are not timed from scan_en"
  }
  lappend rows [list "SCE of clk_$domain $kind" $count $worst_fall $worst_rise]
  return $count
}

foreach domain {frm mem} {
  if {[judge_enables $enables $domain flops] == 0} {
    lappend failures "no scan flop enable is clocked by clk_$domain"
  }
}

# A domain may have no gate, but a design with none has lost its gating.
set gates_judged 0
foreach domain {frm mem} {
  incr gates_judged [judge_enables $gate_enables $domain "clock gates"]
}
if {[llength $gate_enables] == 0} {
  lappend failures "no functional clock gate (sg13g2_slgcp outside u_ctl_frm and u_ctl_mem) in $::env(SCAN_EN_DB)"
} elseif {$gates_judged != [llength $gate_enables]} {
  lappend failures "[expr {[llength $gate_enables] - $gates_judged}] functional clock gates are clocked by neither clk_frm nor clk_mem"
}

# CONTROLLER INPUTS
# A pin that ends a path carries its own slack, the others are held to the
# bounds directly. Pins that a clock also reaches (the mux output NAND) carry
# clock arrivals as well, so they are listed but not judged here.
set reached 0
set pin_rows {}
set clock_pins {}
foreach domain {frm mem} {
  set worst_fall none
  set worst_rise none
  set count 0
  foreach pin [lsearch -all -inline $controller_pins u_ctl_$domain.*] {
    set pins [get_pins $pin]
    set fall [worst $pin arrival_max_fall]
    set rise [worst $pin arrival_max_rise]
    set from_port [llength [find_timing_paths -through $pins -from [get_ports scan_en] -unconstrained]]
    if {!$from_port} {
      continue
    }
    if {[llength [get_property $pins clocks]] > 0} {
      lappend clock_pins $pin
      continue
    }
    incr count
    lappend pin_rows [list [string map {\\ {}} $pin] $fall $rise [worst $pin slack_max]]
    if {$fall eq "none" || $rise eq "none"} {
      lappend failures "$pin has no arrival from scan_en"
      continue
    }
    # Which port edge a pin edge follows is not traced here, so both are held to the tighter bound.
    set bound [expr {min($fall_bound, $rise_bound)}]
    foreach {edge arrival} [list fall $fall rise $rise] {
      if {$arrival > $bound} {
        lappend failures [format "%s: %s arrival %.3f ns over %.3f ns" $pin $edge $arrival $bound]
      }
    }
    set slack [worst $pin slack_max]
    if {$slack ne "none" && $slack < 0} {
      lappend failures [format "%s: slack %.3f ns" $pin $slack]
    }
    if {$worst_fall eq "none" || $fall > $worst_fall} {
      set worst_fall $fall
    }
    if {$worst_rise eq "none" || $rise > $worst_rise} {
      set worst_rise $rise
    }
  }
  if {$count == 0} {
    lappend failures "scan_en reaches no pin of u_ctl_$domain"
  }
  incr reached $count
  lappend rows [list "u_ctl_$domain inputs" $count $worst_fall $worst_rise]
}

# WORST PATHS
set paths_file [file rootname $::env(SCAN_EN_REPORT)]_paths.txt
report_checks -fall_from [get_ports scan_en] -format full -digits 3 > $paths_file
report_checks -rise_from [get_ports scan_en] -format full -digits 3 >> $paths_file

# REPORT
set report [open $::env(SCAN_EN_REPORT) w]
puts $report "Generated by scripts/scan_en_window.tcl from $::env(SCAN_EN_DB) and $::env(SCAN_EN_SPEF), slow corner."
puts $report [format "Grade %s: clk_frm %.3f ns." $grade $frm_period]
puts $report [format "Fall: window %.2f ns - port budget %.2f ns - uncertainty %.2f ns = %.2f ns from the port." \
  $fall_window $port_budget $fall_uncertainty $fall_bound]
puts $report [format "Rise: window %.2f ns - port budget %.2f ns - uncertainty %.2f ns = %.2f ns from the port.\n" \
  $rise_window $port_budget $rise_uncertainty $rise_bound]
puts $report [format "%-28s %6s %12s %12s" pins count pin_fall_ns pin_rise_ns]
foreach row $rows {
  lassign $row label count fall rise
  foreach name {fall rise} {
    if {[set $name] ne "none"} {
      set $name [format %.3f [set $name]]
    }
  }
  puts $report [format "%-28s %6d %12s %12s" $label $count $fall $rise]
}
puts $report [format "\n%-46s %12s %12s %9s" "controller pin" pin_fall_ns pin_rise_ns slack_ns]
foreach row $pin_rows {
  lassign $row pin fall rise slack
  foreach name {fall rise slack} {
    if {[set $name] ne "none"} {
      set $name [format %.3f [set $name]]
    }
  }
  puts $report [format "%-46s %12s %12s %9s" $pin $fall $rise $slack]
}
puts $report "\nAlso reached from scan_en, clock pins not judged here: [join $clock_pins {, }]"
puts $report ""
foreach failure [lrange $failures 0 19] {
  puts $report "FAIL $failure"
}
if {[llength $failures] > 20} {
  puts $report "FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] == 0} {
  puts $report "PASS scan_en_window"
}
close $report

set channel [open $::env(SCAN_EN_REPORT)]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
