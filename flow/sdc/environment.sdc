# PORT BUDGETS FROM THE MEAN CLOCK ARRIVAL
# The helper ships with the installed signoff command, so it is found through
# that command's own location and never by a path of this machine.
set signoff_command [auto_execok signoff]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname [file normalize $signoff_command]]] sdc.tcl]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM clock-to-DOUT arcs carry the read path budget, so their derate is stated on the macros themselves.
set_timing_derate -early 0.95 -cell_delay [get_cells {u_rb_*.u_macro u_wb_*.u_macro}]
set_timing_derate -late 1.05 -cell_delay [get_cells {u_rb_*.u_macro u_wb_*.u_macro}]
