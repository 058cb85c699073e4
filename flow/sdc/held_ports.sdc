# FUNCTIONAL PORTS IN TEST MODES
# The tester holds the link and controller inputs and does not strobe their
# outputs while it shifts or captures, and their budgets apply in functional
# mode only. They keep a bound of one clk_frm period and no hold check.
set held_inputs [get_ports {sbi_data* sbi_sof nbi_data* nbi_sof mc_cmd_ready mc_wd_ready mc_rd_valid mc_rd_id* mc_rd_beat* mc_rd_data*}]
set held_outputs [get_ports {sbo_data* sbo_sof nbo_data* nbo_sof mc_cmd_valid mc_cmd_data* mc_wd_valid mc_wd_data* mc_wd_last mc_rd_ready}]
set_max_delay $frm_period -ignore_clock_latency -from $held_inputs
# Held inputs: no hold relation to the test clocks.
set_false_path -hold -from $held_inputs
# Outputs that the tester does not strobe, bounded as the inputs above.
set_max_delay $frm_period -ignore_clock_latency -to $held_outputs
# Unstrobed outputs: no hold relation to the test clocks.
set_false_path -hold -to $held_outputs
