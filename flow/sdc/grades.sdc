# SPEED GRADES
# One table gives each grade's clock periods and setup uncertainties; every
# other file takes its periods from here. GRADE names the row, as a Tcl or an
# environment variable; there is no default, so that no check is ever timed
# at a grade that it did not name.
#   g100: the 100 MHz grade of releases 1.0 and 1.1
#   g111: the 111 MHz grade of release 1.2
set grade_table {
  g100 {clk_frm {10.000 0.300} clk_mem {11.111 0.334}}
  g111 {clk_frm {9.000 0.270} clk_mem {10.000 0.300}}
}
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "grades.sdc: GRADE is not set (g100 or g111)"
}
if {![dict exists $grade_table $grade]} {
  error "grades.sdc: unknown GRADE '$grade' (g100 or g111)"
}
set frm_period [lindex [dict get $grade_table $grade clk_frm] 0]
set frm_setup_uncertainty [lindex [dict get $grade_table $grade clk_frm] 1]
set mem_period [lindex [dict get $grade_table $grade clk_mem] 0]
set mem_setup_uncertainty [lindex [dict get $grade_table $grade clk_mem] 1]
