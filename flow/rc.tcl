# PARASITICS BY CORNER
# The platform's RC values are nominal and give every via 2 ohms, while
# sign-off extracts with the technology LEF's via resistance (20 ohms on Via1
# to Via4) and with capacitance 12% above nominal at the slow corner and 12%
# below at the fast one. With nominal values the routed design read 0.72 ns
# better than sign-off on the tracker's slot table, so every stage estimates
# and extracts at the corners' own values.
set rc_capacitance_factor(slow) 1.12
set rc_capacitance_factor(fast) 0.88

# Per micron, in kohm and pF, at nominal capacitance.
# The platform's values lump the vias into the wire (2.5 ohm/um on Metal2),
# and global routing then counts its vias again, while extraction gives
# 0.44 ohm/um on Metal2 to Metal5 and 20 ohms a cut. The layers therefore
# carry the extracted resistance. Their capacitance is the extracted value
# divided by 1.12, because global routing lays 12% more wire capacitance than
# detailed routing, most of it on short nets (1.7 times on nets under 5 fF).
set rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 0.437E-03 0.1183E-03
  Metal3 0.440E-03 0.1453E-03
  Metal4 0.434E-03 0.1100E-03
  Metal5 0.440E-03 0.1351E-03
}

# Placement estimates from the tree on. The resistance is that of a routed
# trunk, vias along it included and each pin's own via stack left out
# (0.755 ohm/um on signal nets, 0.63 on clock nets). The platform's 2.1 and
# 2.5 ohm/um put the tree stage's insertion 0.3 to 0.5 ns above the routed
# tree's. Note that the estimate takes the clock values only for tree nets
# that drive buffers alone, so nets that reach a register or SRAM clock pin,
# and the controllers' nets, follow the signal values. Signal capacitance is
# the extracted value per micron of estimate, 12% under the platform's.
set rc_signal {0.755E-03 0.153E-03}
set rc_clock {0.630E-03 1.44812E-04}

# Placement and its repair keep the platform's signal values. With the values
# above, placement left 260 fewer buffers, and its worst clk_frm slack fell by
# 1.0 to 1.4 ns judged on either set of values, so the platform's pessimism is
# what closes the placed design.
set rc_signal_placement {2.07259E-03 1.73072E-04}

# Cut resistance as the technology LEF gives it, in ohms.
proc lef_cut_resistance {lef} {
  set channel [open $lef]
  set cuts {}
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $channel
  if {![dict exists $cuts Via1]} {
    error "no cut resistance found in $lef"
  }
  return $cuts
}

# Sets the estimates of each listed corner, or of the only one when the
# session defines none, for the placement stages or for the tree and later.
proc set_corner_rc {corners {stage tree}} {
  global rc_capacitance_factor rc_layers rc_signal rc_signal_placement rc_clock tech_lef
  set signal [expr {$stage eq "placement" ? $rc_signal_placement : $rc_signal}]
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set factor $rc_capacitance_factor($corner)
    foreach {layer resistance capacitance} $rc_layers {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$option
    }
    set_wire_rc -signal -resistance [lindex $signal 0] -capacitance [expr {[lindex $signal 1] * $factor}] {*}$option
    set_wire_rc -clock -resistance [lindex $rc_clock 0] -capacitance [expr {[lindex $rc_clock 1] * $factor}] {*}$option
    dict for {cut ohms} [lef_cut_resistance $tech_lef] {
      if {$cut ne "Cont"} {
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}] {*}$option
      }
    }
  }
}

# Extracts once at nominal capacitance and writes one SPEF a corner, scaled as
# sign-off scales them, then reads each back for its corner. The database's
# cut resistance is set to the LEF's first.
proc extract_corners {corners spef_prefix} {
  global platform_dir rc_capacitance_factor tech_lef
  set tech [ord::get_db_tech]
  dict for {cut ohms} [lef_cut_resistance $tech_lef] {
    [$tech findLayer $cut] setResistance $ohms
  }
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  # adjust_rc scales the extracted values, not the last adjusted ones.
  foreach corner $corners {
    set factor $rc_capacitance_factor($corner)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${spef_prefix}_$corner.spef
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${spef_prefix}_$corner.spef
    } else {
      read_spef ${spef_prefix}_$corner.spef
    }
  }
}
