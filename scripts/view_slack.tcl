source flow/config.tcl

set views $::env(VIEWS_DIR)
set constraints $::env(SLACK_SDC)

# NETLIST AND PARASITICS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(slow)
foreach master $macro_masters {
  read_liberty $macro_lib(slow,$master)
}
read_verilog [file join $views $design.v]
link_design $design
read_spef [file join $views ${design}_slow_1p08V_125C.spef]

# CONSTRAINTS
# The flow's own SDC is read as sign-off reads it, after the tree and with
# every clock propagated. A written view must stand alone, so it gets neither.
puts "READ $constraints"
if {$::env(SLACK_SOURCE) eq "flow"} {
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
} else {
  read_sdc $constraints
}
puts "READ done"

# WORST SLACK OF EACH PATH GROUP
foreach {check delay} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -format end -group_path_count 1 -endpoint_path_count 1 -digits 6
  set text [sta::redirect_string_end]
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (.+?)\s*$} $line -> group]} {
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      puts [format "SLACK %s {%s} %.6f" $check $group $slack]
      set group ""
    }
  }
}

# CONSTRAINTS AS HELD
write_sdc -no_timestamp -digits 6 $::env(SLACK_HELD)
