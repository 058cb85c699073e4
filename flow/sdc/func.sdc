source flow/sdc/environment.sdc
source flow/sdc/grades.sdc

# MODE
# Functional mode: clock controllers pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/clk_frm.sdc
source flow/sdc/clk_mem.sdc
source flow/sdc/links.sdc
source flow/sdc/sdram.sdc
source flow/sdc/crossings.sdc
source flow/sdc/asynchronous.sdc
source flow/sdc/scan_idle.sdc
