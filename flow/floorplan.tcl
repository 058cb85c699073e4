source flow/open.tcl

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_slow_libraries
read_verilog [file join $results synth.v]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Flops are swapped by hand before the core is sized, so that the larger scan
# cells count in its area. scan_replace cannot leave the clock controllers'
# flops out, and it crashes on IHP once the grid exists.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set kept 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"

# TIE CELLS
# One tie cell per load for now, so that placement puts each beside its load.
# Nearby ties are merged again after global placement.
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]

# The chip top reserves the outline of release 1.0, so the core keeps it while
# the cell area stays near the one that sized it.
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
}
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 get the cells' grid rather than the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [$block getCoreArea]
set core_xl [expr {double([$core xMin]) / $dbu}]
set core_yl [expr {double([$core yMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]

set expected_master {
  u_rb_e_lo RM_IHPSG13_2P_1024x32_c2_bm_bist
  u_rb_e_hi RM_IHPSG13_2P_1024x32_c2_bm_bist
  u_rb_o_lo RM_IHPSG13_2P_1024x32_c2_bm_bist
  u_rb_o_hi RM_IHPSG13_2P_1024x32_c2_bm_bist
  u_wb_lo   RM_IHPSG13_2P_512x32_c2_bm_bist
  u_wb_hi   RM_IHPSG13_2P_512x32_c2_bm_bist
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $expected_master $unit] || [dict get $expected_master $unit] ne [[$inst getMaster] getName]} {
    error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  set macro($unit) $inst
}
foreach unit [dict keys $expected_master] {
  if {![info exists macro($unit)]} {
    error "macro $unit is missing from the netlist"
  }
  set width($unit) [expr {double([[$macro($unit) getMaster] getWidth]) / $dbu}]
  set height($unit) [expr {double([[$macro($unit) getMaster] getHeight]) / $dbu}]
}

proc snap {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-9)}]
}

set clock_gap_min 40.0
set row_width [expr {$width(u_rb_e_lo) + $width(u_rb_e_hi) + $width(u_wb_lo) + $macro_spacing + $clock_gap_min}]
if {$core_width < $row_width} {
  error [format "core width %.2f um leaves no room for row A (%.2f um with its gap)" $core_width $row_width]
}

# Row A along the north edge, pins facing south into the band.
set x(u_rb_e_lo) $core_xl
set x(u_wb_lo) [snap [expr {$core_xh - $width(u_wb_lo)}] 0.48]
# The second read macro ends on the two-thirds line where the core is wide
# enough, which leaves the clock gap west of it and a channel east of it.
set two_thirds [expr {$core_xl + 2 * $core_width / 3}]
set x(u_rb_e_hi) [snap [expr {min($two_thirds, $x(u_wb_lo) - $macro_spacing) - $width(u_rb_e_hi)}] 0.48]
foreach unit {u_rb_e_lo u_rb_e_hi u_wb_lo} {
  place_macro -macro_name [$macro($unit) getName] -orientation R0 -exact \
    -location [list $x($unit) [expr {$core_yh - $height($unit)}]]
}

# Row B along the south edge, mirrored so that the pins face north.
set x(u_rb_o_lo) $core_xl
set x(u_rb_o_hi) [snap [expr {$core_xl + $width(u_rb_o_lo) + $macro_spacing}] 0.48]
set x(u_wb_hi) [snap [expr {$core_xh - $width(u_wb_hi)}] 0.48]
foreach unit {u_rb_o_lo u_rb_o_hi u_wb_hi} {
  place_macro -macro_name [$macro($unit) getName] -orientation MX -exact \
    -location [list $x($unit) $core_yl]
}

foreach unit [dict keys $expected_master] {
  $macro($unit) setPlacementStatus FIRM
}

set clock_gap [list [expr {$x(u_rb_e_lo) + $width(u_rb_e_lo)}] $x(u_rb_e_hi)]
set controller_gap [list [expr {$x(u_rb_o_hi) + $width(u_rb_o_hi)}] $x(u_wb_hi)]
if {[lindex $clock_gap 0] > $core_xl + $clock_gap_x || [lindex $clock_gap 1] < $core_xl + $clock_gap_x + 20} {
  error "row A gap $clock_gap does not reach $clock_gap_x um from the west edge"
}
if {[lindex $controller_gap 1] - [lindex $controller_gap 0] < 100} {
  error "row B gap $controller_gap is too narrow for the controller pins"
}
if {$x(u_wb_hi) < $two_thirds || $x(u_wb_lo) < $two_thirds} {
  error "write macros reach into the west two thirds"
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc soft_blockage {xl yl xh yh} {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
  $blockage setSoft
}

# Gaps keep out logic, so that only repair buffers land in them.
set row_a_bottom [expr {$core_yh - $height(u_rb_e_lo)}]
set row_b_top [expr {$core_yl + $height(u_wb_hi)}]
soft_blockage [expr {[lindex $clock_gap 0] + $macro_halo}] $row_a_bottom \
  [expr {[lindex $clock_gap 1] - $macro_halo}] $core_yh
soft_blockage [expr {[lindex $controller_gap 0] + $macro_halo}] $core_yl \
  [expr {[lindex $controller_gap 1] - $macro_halo}] $row_b_top
set channel_xl [expr {$x(u_rb_e_hi) + $width(u_rb_e_hi) + $macro_halo}]
set channel_xh [expr {$x(u_wb_lo) - $macro_halo}]
if {$channel_xh > $channel_xl} {
  soft_blockage $channel_xl [expr {$core_yh - $height(u_wb_lo)}] $channel_xh $core_yh
}

# PINS
set die [$block getDieArea]
set die_xh [expr {double([$die xMax]) / $dbu}]
set die_yh [expr {double([$die yMax]) / $dbu}]
set tech [$db getTech]

proc ports {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins are spread evenly over the span, on tracks, taking the layers in turn.
proc place_edge_pins {names edge from to layers} {
  global tech die_xh die_yh placed
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [snap $along 0.48] $die_yh]; set size [list $width 1.0] }
      south { set location [list [snap $along 0.48] 0]; set size [list $width 1.0] }
      west  { set location [list 0 [snap $along 0.42]]; set size [list 1.0 $width] }
      east  { set location [list $die_xh [snap $along 0.42]]; set size [list 1.0 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set placed($name) $edge
    incr index
  }
}

set band_bottom [expr {$core_yl + $height(u_rb_o_lo) + $macro_halo}]
set band_top [expr {$core_yh - $height(u_rb_e_lo) - $macro_halo}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

place_edge_pins [ports sbi_*] west $band_bottom $band_middle Metal3
place_edge_pins [ports nbo_*] west $band_middle $band_top Metal3
place_edge_pins [ports sbo_*] east $band_bottom $band_middle Metal3
place_edge_pins [ports nbi_*] east $band_middle $band_top Metal3

set north_names [concat [ports scan_in*] [ports scan_en test_mode test_cap_frm] \
  [ports clk_frm clk_scan clk_mem] [ports test_cap_mem rst_frm_n rst_mem_n mod_id*] [ports scan_out*]]
place_edge_pins $north_names north [expr {[lindex $clock_gap 0] + 5}] [expr {[lindex $clock_gap 1] - 5}] {Metal2 Metal4}

set read_names [ports mc_rd_*]
set write_names [concat [ports mc_cmd_*] [ports mc_wd_*]]
set gap_from [expr {[lindex $controller_gap 0] + 2}]
set gap_to [expr {[lindex $controller_gap 1] - 2}]
set read_write_boundary [expr {$gap_from + ($gap_to - $gap_from) * [llength $read_names] / ([llength $read_names] + [llength $write_names])}]
place_edge_pins $read_names south $gap_from $read_write_boundary {Metal2 Metal4}
place_edge_pins $write_names south $read_write_boundary $gap_to {Metal2 Metal4}

foreach bterm [$block getBTerms] {
  if {![info exists placed([$bterm getName])]} {
    error "port [$bterm getName] has no edge"
  }
}

# REPORT
set report [open [file join $reports floorplan.txt] w]
puts $report [format "core %.2f x %.2f um, area %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f %%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops $swapped"
puts $report [format "row A gap %.2f to %.2f um, row B gap %.2f to %.2f um" {*}$clock_gap {*}$controller_gap]
foreach unit [dict keys $expected_master] {
  set box [$macro($unit) getBBox]
  puts $report [format "%-10s %-4s %8.2f %8.2f" $unit [$macro($unit) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db [file join $results 1_floorplan.odb]
