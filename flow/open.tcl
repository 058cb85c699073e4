source flow/config.tcl
source flow/rc.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)

proc read_slow_libraries {} {
  global cell_lib macro_masters macro_lib
  read_liberty $cell_lib(slow)
  foreach master $macro_masters {
    read_liberty $macro_lib(slow,$master)
  }
}

# An SDC object that matches nothing stops the flow.
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set text [sta::redirect_string_end]
  if {[regexp -nocase {warning|error} $text]} {
    error "$file does not read cleanly:\n$text"
  }
}

# An endpoint without a check stops the flow. OpenSTA also lists endpoints
# that only a set_max_delay bounds (the chain heads behind scan_in), so each
# listed pin is kept only if no path to it is timed at all.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set loose {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -to [sta::find_pin $name] -format end
    if {![regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] endpoints have no timing check: [lrange $loose 0 9]"
  }
}

proc open_checkpoint {name} {
  global results platform_dir dont_use_cells min_signal_layer max_signal_layer
  read_db [file join $results $name]
  read_slow_libraries
  read_constraints flow/sdc/func.sdc
  set_corner_rc slow placement
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# Worst and total negative setup slack of each path group, and the worst paths.
proc report_clock_slack {file} {
  set channel [open $file w]
  puts $channel [format "%-14s %9s %11s %8s" group wns_ns tns_ns failing]
  foreach group [sta::path_group_names] {
    sta::redirect_string_begin
    report_checks -path_delay max -path_group [list $group] -format end -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint
    set text [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
      if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      puts $channel [format "%-14s %9.3f %11.3f %8d" $group $worst $total $failing]
    }
  }
  puts $channel ""
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 3 -format short
  report_checks -path_delay max -group_path_count 1
  puts $channel [sta::redirect_string_end]
  close $channel
}

# Worst and total slack of each path group, at each corner, for setup and hold.
proc report_slack {title file} {
  set channel [open $file a]
  puts $channel "$title\n"
  puts $channel [format "%-6s %-6s %-14s %9s %11s %8s" corner check group wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -path_delay $delay -scenes $corner -format end -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint
      set text [sta::redirect_string_end]
      set groups {}
      foreach line [split $text \n] {
        if {[regexp {^\S+ group (.+?)\s*$} $line -> group]} {
          lappend groups $group
          set worst($group) ""
          set total($group) 0.0
          set failing($group) 0
        } elseif {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$worst($group) eq "" || $slack < $worst($group)} {
            set worst($group) $slack
          }
          if {$slack < 0} {
            set total($group) [expr {$total($group) + $slack}]
            incr failing($group)
          }
        }
      }
      foreach group $groups {
        puts $channel [format "%-6s %-6s %-14s %9.3f %11.3f %8d" $corner $check $group $worst($group) \
          $total($group) $failing($group)]
      }
    }
  }
  puts $channel ""
  close $channel
}
