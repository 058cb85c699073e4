# SCAN PORTS OUTSIDE SHIFT
# Outside shift nothing drives scan_in and nothing reads scan_out. They keep
# a bound of one clk_frm period instead of the scan budget, and no hold check.
set_max_delay $frm_period -ignore_clock_latency -from [get_ports scan_in*]
# Undriven scan inputs: no hold relation to the functional clocks.
set_false_path -hold -from [get_ports scan_in*]
# Unread scan outputs, bounded as the inputs above.
set_max_delay $frm_period -ignore_clock_latency -to [get_ports scan_out*]
# Unread scan outputs: no hold relation to the functional clocks.
set_false_path -hold -to [get_ports scan_out*]
