set mem_outside [at_mean_arrival clk_mem]
set mem_inputs [get_ports {mc_cmd_ready mc_wd_ready mc_rd_valid mc_rd_id* mc_rd_beat* mc_rd_data*}]
set mem_outputs [get_ports {mc_cmd_valid mc_cmd_data* mc_wd_valid mc_wd_data* mc_wd_last mc_rd_ready}]

# SDRAM CONTROLLER INTERFACE
set_input_delay {*}$mem_outside -max 5.5 $mem_inputs
set_input_delay {*}$mem_outside -min 0.0 $mem_inputs
set_output_delay {*}$mem_outside -max 5.5 $mem_outputs
set_output_delay {*}$mem_outside -min 0.0 $mem_outputs
