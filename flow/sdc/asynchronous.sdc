# ASYNCHRONOUS AND STATIC INPUTS
# Resets assert asynchronously and are released through a reset_sync in each
# domain, while in test mode the tester drives the reset trees directly and
# releases them long before it clocks. They keep a bound of one clk_frm period
# instead of a port budget, and no hold check.
set_max_delay $frm_period -ignore_clock_latency -from [get_ports {rst_frm_n rst_mem_n}]
# Reset pins: asynchronous to both clocks, so hold does not apply.
set_false_path -hold -from [get_ports {rst_frm_n rst_mem_n}]

# The module ID is strapped on the board and the capture enables are set by
# the tester before scan_en falls, so they change only while nothing samples
# them. They are bounded as the resets above.
set_max_delay $frm_period -ignore_clock_latency -from [get_ports {mod_id* test_cap_frm test_cap_mem}]
# Strapped and tester-held inputs: no hold relation to any clock.
set_false_path -hold -from [get_ports {mod_id* test_cap_frm test_cap_mem}]
