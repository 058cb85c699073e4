set frm_outside [at_mean_arrival clk_frm]

# SOUTHBOUND LINK
set_input_delay {*}$frm_outside -max 4.5 [get_ports {sbi_data* sbi_sof}]
set_input_delay {*}$frm_outside -min 0.0 [get_ports {sbi_data* sbi_sof}]
set_output_delay {*}$frm_outside -max 4.5 [get_ports {sbo_data* sbo_sof}]
set_output_delay {*}$frm_outside -min 0.0 [get_ports {sbo_data* sbo_sof}]

# NORTHBOUND LINK
set_input_delay {*}$frm_outside -max 4.0 [get_ports {nbi_data* nbi_sof}]
set_input_delay {*}$frm_outside -min 0.0 [get_ports {nbi_data* nbi_sof}]
set_output_delay {*}$frm_outside -max 4.0 [get_ports {nbo_data* nbo_sof}]
set_output_delay {*}$frm_outside -min 0.0 [get_ports {nbo_data* nbo_sof}]
