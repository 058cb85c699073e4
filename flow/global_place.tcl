source flow/open.tcl

open_checkpoint 2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven
global_connect

# CLOCK CONTROLLERS
# Both controllers are moved into a 40 um strip at the mouth of the row A gap,
# next to their pins, so that each tree starts close to its port. A placement
# region there stops the placer (GPL-0304, no free area in the region), so the
# cells are moved after it, shrunk to a quarter of their spread, and detailed
# placement legalizes them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro([lindex [split [$inst getName] .] 0]) $inst
  }
}
set mouth_xl [expr {[[$macro(u_rb_e_lo) getBBox] xMax] + $macro_halo * $dbu}]
set mouth_xh [expr {[[$macro(u_rb_e_hi) getBBox] xMin] - $macro_halo * $dbu}]
set mouth_yh [expr {[[$macro(u_rb_e_lo) getBBox] yMin] - $macro_halo * $dbu}]
set mouth_yl [expr {$mouth_yh - 40 * $dbu}]
set mouth_width [expr {$mouth_xh - $mouth_xl}]
foreach {controller share} {u_ctl_frm 0.25 u_ctl_mem 0.75} {
  set cells {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend cells [list $inst $x $y]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set center_x [expr {$sum_x / [llength $cells]}]
  set center_y [expr {$sum_y / [llength $cells]}]
  set target_x [expr {$mouth_xl + $share * $mouth_width}]
  set target_y [expr {($mouth_yl + $mouth_yh) / 2}]
  foreach cell $cells {
    lassign $cell inst x y
    set new_x [expr {max($mouth_xl, min($mouth_xh - [[$inst getMaster] getWidth], $target_x + ($x - $center_x) / 4))}]
    set new_y [expr {max($mouth_yl, min($mouth_yh - [[$inst getMaster] getHeight], $target_y + ($y - $center_y) / 4))}]
    $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
  }
}

write_db [file join $results 3_1_global.odb]
