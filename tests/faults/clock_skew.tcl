# deliberate test bug: eight buffers in front of one register's clock pin, for the clock report
source flow/config.tcl

set database build/chain_router/eco/final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
read_liberty $cell_lib(slow)
foreach master $macro_masters {
  read_liberty $macro_lib(slow,$master)
}

set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no scan flop found in $database"
  exit 1
}

for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta::find_pin "[$victim getName]/CLK"] \
    -buffer_name fault_clock_delay_$stage -net_name fault_clock_net_$stage
}
puts "delayed the clock of [$victim getName]"
write_db $database
