# CLK_MEM
create_clock -name clk_mem -period 11.111 [get_ports clk_mem]
set_clock_uncertainty -setup 0.334 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.050 [get_clocks clk_mem]
