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

# RESET ASSERTION
# A pin that falls alone clears the other domain's crossing state from the second flop of that
# domain's crossing synchronizer, at a clock edge, and the clear must pass from each cleared
# flop's Q to the registers that survive within the cycle. STA leaves out the arcs from a clear
# pin to Q, so they are enabled for repair. The pins' own asynchronous clears stay out of it,
# and a register that the same reset clears is held for the whole pulse, so its data pins end
# no such path. Called after the constraints are read, with the clocks as the stage has them.
proc time_reset_assertion {} {
  foreach sync {u_rst_xfrm u_rst_xmem} {
    set clock_pin [get_pins $sync.stage2*/CLK]
    if {[llength $clock_pin] != 1} {
      error "time_reset_assertion: no single second flop in $sync"
    }
    set held {}
    foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[regexp {^(.*)/RESET_B$} $name -> inst]} {
        foreach port {D SCD SCE} {
          set pin [sta::find_pin $inst/$port]
          if {$pin ne "NULL" && $pin ne ""} {
            lappend held $pin
          }
        }
      }
    }
    if {[llength $held] == 0} {
      error "time_reset_assertion: $sync clears no register"
    }
    set_false_path -from $clock_pin -to $held
  }
  sta::set_preset_clr_arcs_enabled 1
  foreach sync {u_rst_frm u_rst_mem u_rst_ready u_rst_xfrm u_rst_xmem} {
    foreach cell [get_cells $sync.stage*] {
      set clear [sta::find_pin [get_full_name $cell]/RESET_B]
      if {$clear ne "NULL" && $clear ne ""} {
        set_disable_timing -from RESET_B -to Q $cell
      }
    }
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
