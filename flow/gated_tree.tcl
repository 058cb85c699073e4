# FUNCTIONAL CLOCK GATES
proc functional_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp {^u_ctl_(frm|mem)\.} [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Splits pins into groups of at most size, halving along the wider side.
proc split_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $iterms]
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set half [expr {int(ceil($groups / 2.0)) * $size}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_pins [lrange $sorted $half end] $size]]
}

proc compare_axis {axis a b} {
  return [expr {[lindex [iterm_center $a] $axis] - [lindex [iterm_center $b] $axis]}]
}

# Each gate moves to the centre of the flops that it clocks.
proc center_gates {block} {
  set moved 0
  foreach gate [functional_gates $block] {
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [centroid $loads] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# A gate drives at most eight loads, so a larger group gets one level of leaf
# buffers, or two where it has more than 64 flops.
proc build_gated_subtrees {block leaf_master upper_master} {
  set leaf [[ord::get_db] findMaster $leaf_master]
  set upper [[ord::get_db] findMaster $upper_master]
  set count 0
  foreach gate [functional_gates $block] {
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads [net_loads $gate_net]
    if {[llength $loads] <= 8} {
      continue
    }
    set leaves {}
    foreach group [split_pins $loads 8] {
      set name cgbuf_$count
      incr count
      set buffer [odb::dbInst_create $block $leaf $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      lassign [centroid $group] x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      lappend leaves [$buffer findITerm A]
    }
    if {[llength $leaves] > 8} {
      foreach group [split_pins $leaves 8] {
        set name cgbuf_$count
        incr count
        set buffer [odb::dbInst_create $block $upper $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        lassign [centroid $group] x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        foreach iterm $group {
          $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $gate_net
      }
    } else {
      foreach iterm $leaves {
        $iterm connect $gate_net
      }
    }
  }
  return $count
}

# GATES ON THE TREE
# The tree builder puts the gates' clock pins on a shallower tree of their
# own, with the SRAMs, and balances it against the register tree as a whole.
# Each gate is then moved to the tree net near it whose arrival plus the
# gate's own latency lands nearest the mean arrival of the ungated flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flop clock pins behind a net, through buffers but through no gate.
proc sinks_behind {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Nets driven by a tree buffer behind a net, with the buffer's output pin.
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![string match cgbuf_* [$inst getName]]} {
        set output [$inst findITerm X]
        lappend nets [list [$output getNet] $output]
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc gate_domains {block roots} {
  set domains {}
  foreach gate [functional_gates $block] {
    set net [[$gate findITerm CLK] getNet]
    set domain ""
    dict for {name root} $roots {
      if {$net eq $root} {
        set domain $name
      }
    }
    if {$domain eq ""} {
      error "[$gate getName] is not clocked from a controller output"
    }
    dict set domains [$gate getName] $domain
  }
  return $domains
}

# Each gate goes to the net within reach whose arrival is nearest to the
# ungated mean less the gate's latency, among nets with fewer than 8 loads.
proc attach_gates {block gates trunks targets latency_of reach} {
  set dbu [$block getDbUnitsPerMicron]
  foreach domain [dict keys $trunks] {
    set candidates($domain) {}
    foreach entry [tree_nets [dict get $trunks $domain]] {
      lassign $entry net output
      lassign [iterm_center $output] x y
      lappend candidates($domain) [list $net $x $y [pin_arrival $output]]
    }
  }
  set report {}
  dict for {name domain} $gates {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set current [$clock_pin getNet]
    lassign [iterm_center $clock_pin] gx gy
    set wanted [expr {[dict get $targets $domain] - [dict get $latency_of $name]}]
    set best ""
    set best_error 1e9
    foreach candidate $candidates($domain) {
      lassign $candidate net x y arrival
      set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
      if {$distance > $reach || ($net ne $current && [llength [net_loads $net]] >= 8)} {
        continue
      }
      # A micron of wire counts as a picosecond, so a near net wins a tie.
      set error [expr {abs($arrival - $wanted) + $distance * 0.001}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$best ne $current} {
      $clock_pin disconnect
      $clock_pin connect $best
      remove_empty_buffers $block $current
    }
    lappend report [format "%s %s %.3f %.3f" $name [$best getName] $wanted $best_error]
  }
  return $report
}

# A gate's latency: the mean arrival at its flops less the arrival at its clock pin.
proc gate_latencies {block gates default} {
  set latencies {}
  dict for {name domain} $gates {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set latency $default
    if {[$clock_pin getNet] ne "NULL"} {
      set flops [sinks_behind [[$gate findITerm GCLK] getNet]]
      set arrival [pin_arrival $clock_pin]
      if {[llength $flops] > 0 && [string is double -strict $arrival] && abs($arrival) < 1e6} {
        set latency [expr {[mean [lmap flop $flops {pin_arrival $flop}]] - $arrival}]
      }
    }
    dict set latencies $name $latency
  }
  return $latencies
}

# A tree buffer left with no load is removed, and its driver in turn.
proc remove_empty_buffers {block net} {
  while {[llength [net_loads $net]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}
