source flow/open.tcl

set stage $::env(STAGE)
set mode $::env(MODE)

read_db [file join $results $::env(CHECKPOINT)]
read_slow_libraries
read_constraints flow/sdc/$mode.sdc
set_corner_rc slow placement
estimate_parasitics -placement

report_clock_slack [file join $reports ${stage}_timing_$mode.txt]
