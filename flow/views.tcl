source flow/open.tcl

set views [file join $results views]
read_db $::env(VIEWS_DB)

# ABSTRACT AND NETLIST
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} [file join $views $design.v]
  exit
}

# LIBRARIES
# Each corner gets a session of its own. With two corners loaded, the fast
# model took the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]

# The flow itself times slow and fast only, so the typical views are named here.
set cell_lib(typ) [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  set macro_lib(typ,$master) [file join $sram_dir lib ${master}_typ_1p20V_25C.lib]
}
read_liberty $cell_lib($role)
foreach master $macro_masters {
  read_liberty $macro_lib($role,$master)
}

# PARASITICS
# The unused read ports of the SRAMs drive nets without loads, which the
# extraction leaves out, so only drivers with a load must be annotated.
read_spef [file join $views ${design}_$corner.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [sta::find_pin $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$corner parasitics miss [llength $unannotated] loaded drivers: [lrange $unannotated 0 9]"
}

# CONSTRAINTS
# The copy of func.sdc leaves out set_driving_cell. The constraints as read are
# searched as well, so that a driver brought in by another file stops the run.
set ::clock_tree_built 1
read_constraints [file join $results views_sdc func.sdc]
set_propagated_clock [all_clocks]
set as_read [file join $results views_sdc $corner.sdc]
write_sdc $as_read
set channel [open $as_read]
if {[regexp set_driving_cell [read $channel]]} {
  error "$as_read still has a driving cell"
}
close $channel

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]
