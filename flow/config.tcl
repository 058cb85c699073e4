set design chain_router

# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]
set cell_lib(slow) [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
set cell_lib(fast) [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]

set macro_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $sram_dir lef $master.lef]
  set macro_lib(slow,$master) [file join $sram_dir lib ${master}_slow_1p08V_125C.lib]
  # The SRAM views have no fast corner at -40 C; the -55 C view stands in.
  set macro_lib(fast,$master) [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}

# Read the platform's dont-use list where it lies, so that it follows the installed flow.
set platform_config [open [file join $platform_dir config.mk]]
set platform_text [read $platform_config]
close $platform_config
regexp {DONT_USE_CELLS\s*\+?=\s*((?:[^\n]*\\\n)*[^\n]*)} $platform_text -> dont_use_text
set dont_use_cells [string map {\\ " "} $dont_use_text]

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# SYNTHESIS
set abc_period_ps 9000
set abc_driver sg13g2_buf_4
set abc_load_ff 20

# FLOORPLAN
set target_utilization 0.56
set aspect_ratio 1.5                      ;# core width over height
set margin_x 10.08                        ;# die to core, on the 0.48 um site grid
set margin_y 11.34                        ;# three rows
set site CoreSite
set macro_halo 15.0
set macro_spacing 10.08                   ;# between neighbors in a row
set clock_gap_x 700.0                     ;# row A gap, from the core's west edge
set core_outline {2307.84 1538.46}        ;# core of release 1.0, die 2328 x 1561.14 um

# Scan twins of the mapped flops, and the cells kept out of the chains.
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_excluded {u_ctl_frm.* u_ctl_mem.*}

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# PLACEMENT
set min_signal_layer Metal2
set max_signal_layer Metal5
set place_density 0.45
set frm_chains 6
set mem_chains 2
