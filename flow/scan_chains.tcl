source flow/open.tcl

open_checkpoint 3_1_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY DOMAIN
# A flop's domain is the clock controller that drives its clock net, directly
# or through a functional clock gate.
set twins {}
foreach plain [array names scan_twin] {
  lappend twins $scan_twin($plain)
}
set flops(frm) {}
set flops(mem) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source ""
  while {$clock_net ne "NULL"} {
    set driver NULL
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getName]
    if {[[$driver getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_ctl_* $source]} {
      break
    }
    set clock_net [[$driver findITerm CLK] getNet]
  }
  switch -glob $source {
    u_ctl_frm.* { lappend flops(frm) $inst }
    u_ctl_mem.* { lappend flops(mem) $inst }
    default { error "scan flop [$inst getName] is clocked by [$clock_net getName], from no clock controller" }
  }
}

# Each synchronizer's first stage is followed by its second, so that the first
# stage feeds nothing but that flop and never ends a chain.
proc chain_items {insts} {
  set second {}
  foreach inst $insts {
    if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix]} {
      dict set second $prefix $inst
    }
  }
  set items {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage2\$} $name]} {
      continue
    }
    if {[regexp {^(.*)\.stage1\$} $name -> prefix] && [dict exists $second $prefix]} {
      lappend items [list $inst [dict get $second $prefix]]
    } else {
      lappend items [list $inst]
    }
  }
  return $items
}

# CHAINS BY LOCATION
# A domain's flops are cut into slabs of equal count from west to east, one
# slab a chain, and each slab is walked in 50 um rows from north to south.
set row_pitch [expr {50 * $dbu}]
set chains {}
foreach {domain count} [list frm $frm_chains mem $mem_chains] {
  set items {}
  foreach item [chain_items $flops($domain)] {
    lassign [[lindex $item 0] getLocation] x y
    lappend items [list $x $y $item]
  }
  set items [lsort -integer -index 0 $items]
  set total 0
  foreach entry $items {
    incr total [llength [lindex $entry 2]]
  }
  set start 0
  set done 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set slab {}
    set goal [expr {double($total) * ($chain + 1) / $count}]
    while {$start < [llength $items] && $done < $goal} {
      set entry [lindex $items $start]
      lappend slab $entry
      incr done [llength [lindex $entry 2]]
      incr start
    }
    set rows {}
    foreach entry $slab {
      lassign $entry x y item
      dict lappend rows [expr {-int($y / $row_pitch)}] $entry
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 0 [dict get $rows $row]]
      if {!$eastward} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend order {*}[lindex $entry 2]
      }
      set eastward [expr {!$eastward}]
    }
    lappend chains [list $domain $order]
  }
}

# STITCHING
set scan_enable [$block findNet scan_en]
set index 0
set order_file [open [file join $reports scan_order.txt] w]
set summary [open [file join $reports scan_chains.txt] w]
puts $summary [format "%-6s %-6s %6s  %s" chain domain flops "first / last"]
foreach chain $chains {
  lassign $chain domain order
  set previous [$block findNet "scan_in\[$index\]"]
  if {$previous eq "NULL"} {
    error "port scan_in\[$index\] is missing"
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
    puts $order_file "$index [$inst getName]"
  }

  # The RTL ties scan_out low through a port buffer. That buffer now takes the
  # last flop, and the tie cell that fed it is removed.
  set port_net [$block findNet "scan_out\[$index\]"]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![[$buffer getMaster] isCoreAutoPlaceable]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set buffer_input [$buffer findITerm [lindex $pass_buffer 1]]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      break
    }
  }

  puts $summary [format "%-6d %-6s %6d  %s / %s" $index clk_$domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $order_file
close $summary

write_db [file join $results 3_2_scan.odb]
