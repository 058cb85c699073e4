source flow/config.tcl

# DATABASE AND CORNER
read_db $::env(GLS_DB)
set corner $::env(GLS_CORNER)
set role [lindex [split $corner _] 0]
read_liberty $cell_lib($role)
foreach master $macro_masters {
  read_liberty $macro_lib($role,$master)
}

# PARASITICS
# The unused read ports of the SRAMs drive nets without loads, which the
# extraction leaves out, so only drivers with a load must be annotated.
read_spef $::env(GLS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$corner parasitics miss [llength $unannotated] loaded drivers: [lrange $unannotated 0 9]"
}

# INSTANCE NAMES
# Icarus splits an SDF instance path at every dot, escaped or not, so every
# instance name is reduced to letters, digits and underscores before the
# netlist and the SDF are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {[^A-Za-z0-9_]} $name]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  if {[$block findInst $plain] ne "NULL"} {
    error "renaming $name would clash with $plain"
  }
  $inst rename $plain
  incr renamed
}
puts "renamed $renamed instances"

# NETLIST
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::env(GLS_NETLIST)

# DELAYS
# No clock is defined, so every slew in the trees is propagated from the port
# drivers and no arc is cut by a case constant.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
write_sdf -no_timestamp -no_version -digits 4 $::env(GLS_SDF)

# CLOCK CONE
# Icarus finds each SDF instance by a linear search of the top scope, which
# takes about 8 ms a lookup in this netlist, so the simulation annotates only
# the cells that can shape a pulse: the fan-in of both controller outputs back
# to the ports, and the repeaters of both trees.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

set cone {}
set pending {}
foreach domain {frm mem} {
  set root($domain) [$block findInst u_ctl_${domain}_u_mux_u_nand_out]
  if {$root($domain) eq "NULL"} {
    error "no controller output u_ctl_${domain}_u_mux_u_nand_out"
  }
  lappend pending $root($domain)
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        lappend pending [$driver getInst]
      }
    }
  }
}

# Trees forward from each root, through repeaters and the functional clock
# gates to the register clock pins. Behind a gate only the branch to the
# probed register joins the cone, to keep the annotation short.
foreach domain {frm mem} {
  set sinks($domain) {}
  set gated($domain) {}
  set gates($domain) {}
  set nets [list [list [[$root($domain) findITerm Y] getNet] "" [$root($domain) getName]]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net gate driver
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        if {$gate eq ""} {
          dict set cone $name 1
        }
        set upstream($name) $driver
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $gate $name]
        }
      } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        if {$gate ne ""} {
          error "clock gate $name is clocked through clock gate $gate"
        }
        lappend gates($domain) $name
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $name $name]
        }
      } elseif {$pin eq "CLK"} {
        if {$gate eq ""} {
          lappend sinks($domain) $name
        } else {
          lappend gated($domain) $name
          set upstream($name) $driver
          set gate_of($name) $gate
        }
      }
    }
  }
}

# PROBED REGISTERS
# The probed registers of each tree are the ungated one and the gated one that
# its clock reaches last in func mode. Icarus takes the SDF's max values at the
# slow corner and its min values at the fast one, and the timer's arrivals at
# the probes are given to the testbench to compare with.
proc latest_pin {names} {
  set latest ""
  set found ""
  foreach name $names {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
      set found $name
    }
  }
  return $found
}

set selection [expr {$role eq "fast" ? "min" : "max"}]
source flow/sdc/grades.sdc
create_clock -name clk_frm -period $frm_period [get_ports clk_frm]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
sta::find_timing 1
set probes [open $::env(GLS_PROBES) w]

# FUNCTIONAL CLOCKS OF THE GRADE
# The bench drives each clock with these phases. An odd period in ps gives
# the high phase the extra picosecond.
puts $probes "`define GRADE \"$grade\""
foreach {upper period} [list FRM $frm_period MEM $mem_period] {
  set high [expr {round($period * 500.0 + 0.25) / 1000.0}]
  puts $probes [format "`define %s_HIGH %.3f" $upper $high]
  puts $probes [format "`define %s_LOW %.3f" $upper [expr {$period - $high}]]
}
puts [format "grade %s: clk_frm %.3f ns, clk_mem %.3f ns" $grade $frm_period $mem_period]
foreach domain {frm mem} {
  set upper [string toupper $domain]
  set leaf [latest_pin $sinks($domain)]
  if {$leaf eq ""} {
    error "no ungated register clock pin found on the clk_$domain tree"
  }
  dict set cone $leaf 1
  set root_arrival [get_property [get_pins [$root($domain) getName]/Y] arrival_${selection}_rise]
  set leaf_arrival [get_property [get_pins $leaf/CLK] arrival_${selection}_rise]
  puts $probes "`define LEAF_$upper dut.$leaf.CLK"
  puts $probes [format "`define STA_ROOT_%s %.4f" $upper $root_arrival]
  puts $probes [format "`define STA_LEAF_%s %.4f" $upper $leaf_arrival]
  puts [format "clk_%s tree: %d ungated register clock pins, latest %s, %s rise arrival %.3f ns at the root, %.3f ns at the leaf" \
    $domain [llength $sinks($domain)] $leaf $selection $root_arrival $leaf_arrival]

  # gated register and its branch
  set register [latest_pin $gated($domain)]
  if {$register eq ""} {
    error "no gated register clock pin found on the clk_$domain tree"
  }
  set gate $gate_of($register)
  set name $register
  while {$name ne $gate} {
    dict set cone $name 1
    set name $upstream($name)
  }
  dict set cone $gate 1

  # The scan enable reaches SCE through its own buffer tree, which is
  # annotated back to the port so that the gate opens for shift when the
  # delays say.
  set net [[[$block findInst $gate] findITerm SCE] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cone [$inst getName] 1
        if {[is_repeater $inst]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }

  set gate_arrival [get_property [get_pins $gate/CLK] arrival_${selection}_rise]
  set gated_arrival [get_property [get_pins $register/CLK] arrival_${selection}_rise]
  puts $probes "`define GATED_$upper dut.$register.CLK"
  puts $probes "`define ENABLE_$upper dut.$gate.GATE"
  puts $probes [format "`define STA_GATED_%s %.4f" $upper $gated_arrival]
  puts [format "clk_%s gated: %d register clock pins behind %d gates, latest %s behind %s, %s rise arrival %.3f ns at the gate, %.3f ns at the register" \
    $domain [llength $gated($domain)] [llength $gates($domain)] $register $gate $selection $gate_arrival $gated_arrival]
}
close $probes

set channel [open $::env(GLS_CONE) w]
puts $channel [join [dict keys $cone] \n]
close $channel
puts "clock cone: [dict size $cone] instances"
