source flow/config.tcl
source flow/rc.tcl

read_db $::env(ESTIMATE_DB)

# TYPICAL CORNER
read_liberty [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  read_liberty [file join $sram_dir lib ${master}_typ_1p20V_25C.lib]
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# CLOCK BUFFERS BY SIZE
set block [ord::get_db_block]
array set count {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|clk_.*_root|cts)} [$inst getName]] || [string match "*clk*buf*" [$inst getName]]} {
    if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      incr count($master)
      lappend buffers [$inst getName]
    }
  }
}
foreach master [lsort [array names count]] {
  puts "clock buffers $master $count($master)"
}
report_power
report_power -instances [get_cells $buffers]
