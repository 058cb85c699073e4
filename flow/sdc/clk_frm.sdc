# CLK_FRM
# Period and setup uncertainty of the grade, from grades.sdc.
create_clock -name clk_frm -period $frm_period [get_ports clk_frm]
set_clock_uncertainty -setup $frm_setup_uncertainty [get_clocks clk_frm]
set_clock_uncertainty -hold 0.050 [get_clocks clk_frm]
