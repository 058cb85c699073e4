source flow/open.tcl

set stage $::env(STAGE)
set mode $::env(MODE)

read_db [file join $results $::env(CHECKPOINT)]
read_slow_libraries
read_constraints flow/sdc/$mode.sdc
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

report_clock_slack [file join $reports ${stage}_timing_$mode.txt]
