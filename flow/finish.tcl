source flow/open.tcl

read_db [file join $results 5_route.odb]
read_slow_libraries

set block [ord::get_db_block]

# FILL
# Plain fill only, because the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# VIEWS
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog -remove_cells $fill_cells [file join $results final.v]

# REPORT
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set fill_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    incr fill_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open [file join $reports finish.txt] w]
puts $report [format "placed cells %d (fill %d more), cell area %.0f um2, utilization %.1f %%" \
  $cell_count $fill_count $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
