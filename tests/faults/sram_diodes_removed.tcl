source flow/config.tcl

read_db [file join $::env(RESULTS) eco final.odb]

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_antenna_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no SRAM antenna diode found"
}
puts "SRAM antenna diodes removed: $removed"
write_def $::env(ANTENNA_BAD_DEF)
