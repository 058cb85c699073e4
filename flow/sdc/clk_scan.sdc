# CLK_SCAN
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

set scan_outside [at_mean_arrival clk_scan]

# SCAN PORTS
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
