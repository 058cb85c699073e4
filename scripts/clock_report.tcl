source flow/config.tcl
source flow/rc.tcl

set modes {func shift capture}
set domains {frm mem}

# SETTINGS
# The limits can be tightened through the environment, never loosened.
set database build/chain_router/final.odb
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  set database $::env(CLOCK_REPORT_DB)
}
set skew_limit 0.6
set insertion_limit 2.7
foreach {variable name} {skew_limit CLOCK_SKEW_LIMIT insertion_limit CLOCK_INSERTION_LIMIT} {
  if {[info exists ::env($name)]} {
    if {$::env($name) > [set $variable]} {
      puts "FAIL clock_report: $name = $::env($name) ns is looser than [set $variable] ns"
      exit 1
    }
    set $variable $::env($name)
  }
}

set output_dir [file join [file dirname $database] reports]
if {[info exists ::env(CLOCK_REPORT_DIR)]} {
  set output_dir $::env(CLOCK_REPORT_DIR)
}
file mkdir $output_dir

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# The controllers' own gates start the trees; every other gate is a functional one.
proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp {^u_ctl_(frm|mem)\.} [$inst getName]]}]
}

# ONE MODE
# Each mode is timed in an openroad session of its own, as sign-off does, and
# prints one CLOCK line per domain for the session that started it.
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  set mode $::env(CLOCK_REPORT_MODE)
  read_db $database
  read_liberty $cell_lib(slow)
  foreach master $macro_masters {
    read_liberty $macro_lib(slow,$master)
  }
  set_corner_rc slow
  set block [ord::get_db_block]

  # Parasitics: extracted where the database is routed, estimated from placement otherwise.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The timer sees the extracted parasitics only once they are read back from SPEF.
    extract_corners slow [file join $output_dir clock_report_$mode]
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics estimated
  }

  set ::clock_tree_built 1
  read_sdc flow/sdc/$mode.sdc
  set_propagated_clock [all_clocks]

  # Capture mode is reported with both controllers in their pulse state, the
  # gate enable held open as it is for the two capture cycles.
  if {$mode eq "capture"} {
    set gate_enables [get_pins -quiet {u_ctl_frm.u_gate.u_cell/GATE u_ctl_mem.u_gate.u_cell/GATE}]
    if {[llength $gate_enables] != 2} {
      puts "no register is clocked: the clock gate enables of the controllers are not found"
      exit 1
    }
    set_case_analysis 1 $gate_enables
  }

  # Pin arrivals crash the timer unless the graph has been built first.
  sta::find_timing 1

  # Tree roots, found backwards from the register clock pins through the
  # repeaters to the first cell of a clock controller.
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set driver_pin [[$iterm getMTerm] getName]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[regexp {^u_ctl_(frm|mem)\.} [$driver getName] -> domain]} {
        set root($domain) $net
        set root_pin($domain) [$driver getName]/$driver_pin
        break
      }
      if {![is_repeater $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[info exists root(frm)] && [info exists root(mem)]} {
      break
    }
  }

  # Sinks, found forwards from each root through the repeaters and the
  # functional clock gates. Registers behind a gate are counted apart.
  foreach domain $domains {
    if {![info exists root($domain)]} {
      puts "no register is clocked from u_ctl_$domain"
      continue
    }
    set ungated {}
    set gated {}
    set gates {}
    set macros {}
    set others {}
    set pending [list [list $root($domain) 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net behind_gate
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[is_repeater $inst] || [is_clock_gate $inst]} {
          if {[is_clock_gate $inst]} {
            lappend gates $pin
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$behind_gate || [is_clock_gate $inst]}]]
            }
          }
        } elseif {[[$inst getMaster] isBlock]} {
          lappend macros $pin
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          if {$behind_gate} {
            lappend gated $pin
          } else {
            lappend ungated $pin
          }
        } else {
          lappend others $pin
        }
      }
    }
    set registers [concat $ungated $gated]
    foreach pin $others {
      puts "clk_$domain reaches $pin, which is no register clock pin"
    }

    # Arrivals at the slow corner with the late and early derates.
    set root_arrival [get_property [get_pins $root_pin($domain)] arrival_max_rise]
    set unclocked 0
    foreach group {registers ungated gated gates macros} {
      set late {}
      set early {}
      foreach pin [set $group] {
        set sta_pin [get_pins $pin]
        set max [get_property $sta_pin arrival_max_rise]
        set min [get_property $sta_pin arrival_min_rise]
        if {![string is double -strict $max] || abs($max) > 1e6} {
          incr unclocked
          continue
        }
        lappend late $max
        lappend early $min
      }
      set late [lsort -real $late]
      set early [lsort -real $early]
      set first($group) [expr {[llength $early] ? [lindex $early 0] : "none"}]
      set last($group) [expr {[llength $late] ? [lindex $late end] : "none"}]
      set spread($group) [expr {[llength $late] ? [lindex $late end] - [lindex $late 0] : "none"}]
      set count($group) [llength $late]
    }
    puts [format "CLOCK %s clk_%s %s %d %d %d %d %s %s %s %s %s %s %s" $mode $domain $parasitics \
      $count(registers) $count(macros) $unclocked [llength $others] $root_arrival \
      $first(registers) $last(registers) $spread(registers) $first(macros) $last(macros) \
      [expr {$count(registers) ? $last(registers) - $root_arrival : "none"}]]
    foreach group {ungated gated gates} {
      puts [format "GROUP %s clk_%s %s %d %s %s %s" $mode $domain $group $count($group) \
        $first($group) $last($group) $spread($group)]
    }
  }
  exit 0
}

# ALL MODES
# Every mode session reads its SDC at the grade that GRADE names.
if {![file exists $database]} {
  puts "FAIL clock_report: $database is missing"
  exit 1
}
source flow/sdc/grades.sdc
set threads 8
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}

set rows {}
set failures {}
foreach mode $modes {
  set ::env(CLOCK_REPORT_MODE) $mode
  set log [file join $output_dir clock_report_$mode.log]
  if {[catch {exec openroad -no_splash -exit -threads $threads [info script] > $log 2>@1} message]} {
    lappend failures "$mode: the timing session failed ($message), see $log"
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match "CLOCK *" $line]} {
      lappend rows [lrange $line 1 end]
    } elseif {[string match "GROUP *" $line]} {
      lappend group_rows [lrange $line 1 end]
    } elseif {[string match "*no register is clocked*" $line] || [string match "*no register clock pin*" $line]} {
      lappend failures "$mode: $line"
    }
  }
  close $channel
}
unset ::env(CLOCK_REPORT_MODE)

# CHECKS
set report [open [file join $output_dir clock_report.txt] w]
puts $report "Generated by scripts/clock_report.tcl from $database at the slow corner, with derates."
puts $report [format "Grade %s: clk_frm %.3f ns, clk_mem %.3f ns." $grade $frm_period $mem_period]
puts $report "Insertion is counted from the clock port, the tree from the controller output."
puts $report "func: test_mode 0, scan_en 0. shift: test_mode 1, scan_en 1, clk_scan through both controllers."
puts $report "capture: test_mode 1, scan_en 0, both clock gate enables held at 1 (the pulse state)."
puts $report [format "Limits: skew at the registers %.3f ns, insertion %.3f ns.\n" $skew_limit $insertion_limit]
puts $report [format "%-8s %-8s %-10s %6s %6s %9s %9s %9s %9s %9s %9s" mode domain parasitics \
  registers macros root_ns reg_min reg_max skew mac_min mac_max]
foreach mode $modes {
  foreach domain $domains {
    set found [lsearch -inline -index 0 [lsearch -all -inline -index 1 $rows clk_$domain] $mode]
    if {$found eq ""} {
      lappend failures "$mode clk_$domain: section missing"
      puts $report [format "%-8s %-8s missing" $mode clk_$domain]
      continue
    }
    lassign $found - - parasitics registers macros unclocked others root reg_min reg_max skew mac_min mac_max tree
    foreach name {mac_min mac_max} {
      if {[string is double -strict [set $name]]} {
        set $name [format %.3f [set $name]]
      }
    }
    puts $report [format "%-8s %-8s %-10s %6d %6d %9.3f %9.3f %9.3f %9.3f %9s %9s" $mode clk_$domain $parasitics \
      $registers $macros $root $reg_min $reg_max $skew $mac_min $mac_max]
    if {$registers == 0} {
      lappend failures "$mode clk_$domain: no register is clocked"
      continue
    }
    if {$unclocked > 0} {
      lappend failures "$mode clk_$domain: $unclocked sinks carry no clock"
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s clk_%s: skew %.3f ns over %.3f ns" $mode $domain $skew $skew_limit]
    }
    foreach {group value} [list registers $reg_max macros $mac_max] {
      if {[string is double -strict $value] && $value > $insertion_limit} {
        lappend failures [format "%s clk_%s: %s insertion %.3f ns over %.3f ns" $mode $domain $group $value $insertion_limit]
      }
    }
    lappend tree_rows [format "%-8s %-8s %9.3f" $mode clk_$domain $tree]
  }
}
if {[info exists group_rows]} {
  puts $report "\nArrivals by group: registers behind no functional gate, registers behind one, and the gates' clock pins."
  puts $report [format "%-8s %-8s %-8s %6s %9s %9s %9s" mode domain group pins min max spread]
  foreach row $group_rows {
    lassign $row mode domain group pins min max spread
    if {$pins == 0} {
      puts $report [format "%-8s %-8s %-8s %6d %9s %9s %9s" $mode $domain $group 0 - - -]
      continue
    }
    puts $report [format "%-8s %-8s %-8s %6d %9.3f %9.3f %9.3f" $mode $domain $group $pins $min $max $spread]
  }
}
if {[info exists tree_rows]} {
  puts $report "\nLatest register arrival after the controller output (tree insertion):"
  puts $report [join $tree_rows \n]
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS clock_report"
}
close $report

set channel [open [file join $output_dir clock_report.txt]]
puts -nonewline [read $channel]
close $channel
if {[llength $failures] > 0} {
  exit 1
}
exit 0
