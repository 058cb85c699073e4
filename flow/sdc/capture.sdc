source flow/sdc/environment.sdc
source flow/sdc/grades.sdc

# MODE
# Capture mode: clock controllers pass their two functional pulses.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/clk_frm.sdc
source flow/sdc/clk_mem.sdc
source flow/sdc/crossings.sdc
source flow/sdc/asynchronous.sdc
source flow/sdc/held_ports.sdc
source flow/sdc/scan_idle.sdc
