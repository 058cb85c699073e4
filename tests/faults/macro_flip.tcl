# deliberate test bug: one write macro turned and freed, for the floorplan check
set database build/chain_router/3_place.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_wb_hi* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "turned [$inst getName]"
  }
}
write_db $database
