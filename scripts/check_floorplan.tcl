source flow/config.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_xl [microns [$core xMin]]
set core_yl [microns [$core yMin]]
set core_xh [microns [$core xMax]]
set core_yh [microns [$core yMax]]
set core_width [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "utilization %.1f %% (cells and macros over the core), target %.0f %% +-2" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
check [expr {abs($core_width / $core_height - $aspect_ratio) <= 0.01}] \
  [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# MACROS
set rows {
  u_rb_e_lo {A R0 read}
  u_rb_e_hi {A R0 read}
  u_wb_lo   {A R0 write}
  u_rb_o_lo {B MX read}
  u_rb_o_hi {B MX read}
  u_wb_hi   {B MX write}
}
set two_thirds [expr {$core_xl + 2 * $core_width / 3}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro([lindex [split [$inst getName] .] 0]) $inst
  }
}
check [expr {[array size macro] == 6}] "six macros, found [array size macro]"
dict for {unit place} $rows {
  if {![info exists macro($unit)]} {
    check 0 "$unit is missing"
    continue
  }
  lassign $place row orient side
  set inst $macro($unit)
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orient}] "$unit orientation [$inst getOrient], row $row wants $orient"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$unit placement is fixed"
  if {$row eq "A"} {
    check [expr {abs([microns [$box yMax]] - $core_yh) < 0.01}] "$unit lies on the north core edge"
  } else {
    check [expr {abs([microns [$box yMin]] - $core_yl) < 0.01}] "$unit lies on the south core edge"
  }
  if {$side eq "read"} {
    check [expr {[microns [$box xMax]] <= $two_thirds + 0.5}] "$unit lies in the west two thirds"
  } else {
    check [expr {[microns [$box xMin]] >= $two_thirds - 0.5}] "$unit lies in the east third"
  }
}

# KEEP-OUTS
set halo_overlaps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach unit [array names macro] {
    set box [$macro($unit) getBBox]
    set reach [expr {round(($macro_halo - 0.01) * $dbu)}]
    if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach &&
        [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
      incr halo_overlaps
    }
  }
}
check [expr {$halo_overlaps == 0}] "no row within the $macro_halo um halo of a macro ($halo_overlaps found)"

proc soft_blockage_over {xl xh yl yh} {
  global block dbu
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $xl * $dbu - 1 && [$box xMax] <= $xh * $dbu + 1 &&
        [$box yMin] < $yh * $dbu && [$box yMax] > $yl * $dbu} {
      return 1
    }
  }
  return 0
}
set clock_gap [list [microns [[$macro(u_rb_e_lo) getBBox] xMax]] [microns [[$macro(u_rb_e_hi) getBBox] xMin]]]
set controller_gap [list [microns [[$macro(u_rb_o_hi) getBBox] xMax]] [microns [[$macro(u_wb_hi) getBBox] xMin]]]
check [soft_blockage_over {*}$clock_gap [microns [[$macro(u_rb_e_lo) getBBox] yMin]] $core_yh] \
  "soft blockage in the row A gap"
check [soft_blockage_over {*}$controller_gap $core_yl [microns [[$macro(u_wb_hi) getBBox] yMax]]] \
  "soft blockage in the row B gap"

set row_a_bottom [microns [[$macro(u_rb_e_lo) getBBox] yMin]]
set strays {}
foreach inst [$block getInsts] {
  if {[string match u_ctl_* [$inst getName]]} {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < [lindex $clock_gap 0] || [microns [$box xMax]] > [lindex $clock_gap 1] ||
        [microns [$box yMax]] > $row_a_bottom || [microns [$box yMin]] < $row_a_bottom - 100} {
      lappend strays [$inst getName]
    }
  }
}
check [expr {[llength $strays] == 0}] "clock controllers at the mouth of the row A gap ([llength $strays] cells elsewhere)"

# PINS
set band [list [microns [[$macro(u_rb_o_lo) getBBox] yMax]] [microns [[$macro(u_rb_e_lo) getBBox] yMin]]]
set die [$block getDieArea]
set sides {
  sbi_* west  nbo_* west
  sbo_* east  nbi_* east
  mc_*  south
  clk_* north rst_* north scan_* north test_* north mod_id* north
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set ok [expr {$layer in {Metal2 Metal3 Metal4}}]
      switch $want {
        west  { set ok [expr {$ok && [$box xMin] == [$die xMin] && $y > [lindex $band 0] && $y < [lindex $band 1]}] }
        east  { set ok [expr {$ok && [$box xMax] == [$die xMax] && $y > [lindex $band 0] && $y < [lindex $band 1]}] }
        south { set ok [expr {$ok && [$box yMin] == [$die yMin] && $x > [lindex $controller_gap 0] && $x < [lindex $controller_gap 1]}] }
        north { set ok [expr {$ok && [$box yMax] == [$die yMax] && $x > [lindex $clock_gap 0] && $x < [lindex $clock_gap 1]}] }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend misplaced "$name ($layer $x $y)"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges and gaps, on Metal2 to Metal4 ([llength $misplaced] of $pin_count misplaced: [lrange $misplaced 0 4])"

set read_east 0
set write_west 1e9
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [microns [$box xMin]]
  if {[string match mc_rd_* [$bterm getName]]} {
    set read_east [expr {max($read_east, $x)}]
  } elseif {[string match mc_* [$bterm getName]]} {
    set write_west [expr {min($write_west, $x)}]
  }
}
check [expr {$read_east < $write_west}] "mc_rd_* beside the read macros, mc_cmd_* and mc_wd_* beside the write macros"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {$lowest in $metals && $highest in $metals}] "signal routing layers $lowest to $highest, within Metal1 to Metal5"

# SCAN CHAINS
set twins {}
foreach plain [array names scan_twin] {
  lappend twins $scan_twin($plain)
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $twins} {
    incr scan_flops
  } elseif {[info exists scan_twin($master)]} {
    lappend plain_flops [$inst getName]
  }
}
set outside_controllers {}
foreach name $plain_flops {
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend outside_controllers $name
  }
}
check [expr {[llength $outside_controllers] == 0}] \
  "every flop outside the clock controllers is a scan flop ([llength $outside_controllers] are not: [lrange $outside_controllers 0 2])"

# The test enable of a functional gate comes from the scan_en port through
# the buffers that repair puts on its tree.
proc from_scan_en {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set stray_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_lgcp_1 sg13g2_slgcp_1} && ![string match u_ctl_*.u_gate.* [$inst getName]]} {
    if {$master ne "sg13g2_slgcp_1" || ![from_scan_en [[$inst findITerm SCE] getNet]]} {
      lappend stray_gates [$inst getName]
    }
  }
}
check [expr {[llength $stray_gates] == 0}] "clock gates in the logic are sg13g2_slgcp_1 with scan_en as test enable ([llength $stray_gates] are not)"

# A flop's domain is the controller that drives its clock, directly or
# through a functional clock gate.
proc domain_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_ctl_* [$driver getName]]} {
        return [domain_of $driver]
      }
      return [lindex [split [$driver getName] .] 0]
    }
  }
  return ""
}

# Nets reached from a net through buffers, as repair may have buffered a chain.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# A chain is followed from its scan_in port through the SCD pins to its scan_out port.
set chained 0
set domains {}
set lengths {}
for {set index 0} {$index < $frm_chains + $mem_chains} {incr index} {
  set net [$block findNet "scan_in\[$index\]"]
  set flops {}
  set end 0
  while {$net ne "NULL" && !$end && [llength $flops] <= $scan_flops} {
    set next "NULL"
    foreach reached [buffered_nets $net] {
      if {[$reached getName] eq "scan_out\[$index\]"} {
        set end 1
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops [$iterm getInst]
          set next [[[$iterm getInst] findITerm Q] getNet]
        }
      }
    }
    if {!$end} {
      set net $next
    }
  }
  set chain_domains [lsort -unique [lmap inst $flops {domain_of $inst}]]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  check [expr {$end && [llength $flops] > 0}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops"
  check [expr {[llength $chain_domains] == 1}] "chain $index stays in one domain ($chain_domains)"
  check [expr {![regexp {\.stage1\$} $last]}] "chain $index does not end on a synchronizer's first stage ($last)"
  incr chained [llength $flops]
  lappend domains [lindex $chain_domains 0]
  lappend lengths [lindex $chain_domains 0] [llength $flops]
}
check [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"
set frm_count [llength [lsearch -all $domains u_ctl_frm]]
set mem_count [llength [lsearch -all $domains u_ctl_mem]]
check [expr {$frm_count == $frm_chains && $mem_count == $mem_chains}] \
  "$frm_count chains in clk_frm and $mem_count in clk_mem, planned $frm_chains and $mem_chains"
foreach domain {u_ctl_frm u_ctl_mem} {
  set sizes {}
  foreach {chain_domain size} $lengths {
    if {$chain_domain eq $domain} {
      lappend sizes $size
    }
  }
  if {[llength $sizes]} {
    set low [tcl::mathfunc::min {*}$sizes]
    set high [tcl::mathfunc::max {*}$sizes]
    check [expr {$high - $low <= max(2, 0.02 * $high)}] "chains behind $domain balanced ($low to $high flops)"
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
