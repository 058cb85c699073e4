# Setup paths of a routed database at a grade, one per endpoint, as JSON for
# scripts/gap_paths.py. GAP_DB, GAP_SPEF (slow corner), GAP_MODE, GRADE,
# GAP_JSON and GAP_SLACK_MAX (paths kept) come from the environment.
foreach name {GAP_DB GAP_SPEF GAP_MODE GRADE GAP_JSON GAP_SLACK_MAX} {
  if {![info exists ::env($name)]} {
    error "gap_report: $name is not set"
  }
}

# LIBRARIES AND DATABASE
set libs [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(GAP_DB)

# Sign-off's SPEF names hierarchy with its own divider.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GAP_SPEF)] 1]
read_spef $::env(GAP_SPEF)
sta::set_path_divider /

# CONSTRAINTS AND PATHS
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(GAP_MODE).sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(GAP_SLACK_MAX) \
  -format json > $::env(GAP_JSON)
