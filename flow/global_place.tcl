source flow/open.tcl

open_checkpoint 2_pdn.odb

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven
global_connect

write_db [file join $results 3_1_global.odb]
