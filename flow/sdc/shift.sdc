source flow/sdc/environment.sdc
source flow/sdc/grades.sdc

# MODE
# Shift mode: both clock controllers pass clk_scan.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their chain inputs.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/clk_scan.sdc

# FUNCTIONAL CLOCKS IN SHIFT
# The functional clocks keep running during shift but reach only the clock
# controllers, whose flops are held clear, so they get the test clock's uncertainty.
create_clock -name clk_frm -period $frm_period [get_ports clk_frm]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_frm clk_mem}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_frm clk_mem}]

source flow/sdc/asynchronous.sdc
source flow/sdc/held_ports.sdc
