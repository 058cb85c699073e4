# CLK_MEM
# Period and setup uncertainty of the grade, from grades.sdc.
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup $mem_setup_uncertainty [get_clocks clk_mem]
set_clock_uncertainty -hold 0.050 [get_clocks clk_mem]
