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

# Splits pins into groups of at most size, and of at most span in width plus
# height, halving along the wider side.
proc split_pins {iterms size {span 1e12}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $iterms]
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  set half [expr {int(ceil($groups / 2.0)) * $size}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_pins [lrange $sorted $half end] $size $span]]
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

# The gate has the kit's weakest output, so it drives only a few flops within a
# short span, or the clock slew at its flops exceeds 150 ps at the typical
# corner. A larger or wider group is split by place into clusters, and each
# cluster gets a copy of the gate at its centre on the same enable. Every gated flop
# then sits one gate stage below the tree, as an ungated one sits one leaf
# buffer below it.
proc clone_gates {block size span} {
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  foreach gate [functional_gates $block] {
    set loads [net_loads [[$gate findITerm GCLK] getNet]]
    set clusters [split_pins $loads $size [expr {$span * $dbu}]]
    if {[llength $clusters] == 1} {
      continue
    }
    set first 1
    set index 0
    foreach cluster $clusters {
      lassign [centroid $cluster] x y
      if {$first} {
        set first 0
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[incr index]]
      set net [odb::dbNet_create $block [$copy getName]_gclk]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr clones
    }
  }
  return $clones
}
