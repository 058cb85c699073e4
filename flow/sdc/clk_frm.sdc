# CLK_FRM
create_clock -name clk_frm -period 10.000 [get_ports clk_frm]
set_clock_uncertainty -setup 0.300 [get_clocks clk_frm]
set_clock_uncertainty -hold 0.050 [get_clocks clk_frm]
