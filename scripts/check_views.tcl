source flow/config.tcl

set views [file join $::env(RESULTS) views]
set corners $::env(VIEW_CORNERS)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Names in the first list that the second lacks, as a short phrase.
proc missing {wanted found} {
  set lost {}
  foreach name $wanted {
    if {$name ni $found} {
      lappend lost $name
    }
  }
  if {![llength $lost]} {
    return "none missing"
  }
  return "[llength $lost] missing: [lrange $lost 0 4]"
}

# First value of every delay and constraint table, keyed by pin, related pin,
# timing type and table, with the corner's nominal voltage and temperature.
proc read_model {file} {
  set arcs [dict create]
  set pins {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set voltage ""
  set temperature ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      if {$table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        dict set arcs [list $pin $related $type $table] $value
      }
    } elseif {[regexp {^\s*index_\d} $line]} {
    } elseif {[regexp {^\s*(\w+)\(} $line -> table]} {
    } elseif {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage]} {
    } elseif {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature]} {
    }
  }
  return [list $pins $arcs $voltage $temperature]
}

# PORTS OF THE DATABASE
set ports {}
set signal_ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# LEF ABSTRACT
set lef [read_text [file join $views $design.lef]]
set size_found [regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height]
check [expr {$size_found && abs($lef_width - $die_width) < 0.001 && abs($lef_height - $die_height) < 0.001}] \
  [format "LEF size %s by %s um, die %.3f by %.3f um" \
    [expr {$size_found ? $lef_width : "?"}] [expr {$size_found ? $lef_height : "?"}] $die_width $die_height]
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {
  lappend lef_pins $name
}
check [expr {[llength $lef_pins] == [llength $ports] && [missing $ports $lef_pins] eq "none missing"}] \
  "LEF has [llength $lef_pins] pins for [llength $ports] ports, [missing $ports $lef_pins]"

# NETLIST
set netlist [read_text [file join $views $design.v]]
set netlist_ports {}
foreach {line direction msb lsb names} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $netlist] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$msb eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  }
}
check [expr {[llength $netlist_ports] == [llength $signal_ports] && [missing $signal_ports $netlist_ports] eq "none missing"}] \
  "netlist declares [llength $netlist_ports] ports for [llength $signal_ports] signal ports, [missing $signal_ports $netlist_ports]"

# LIBERTY AND SPEF OF EACH CORNER
foreach corner $corners {
  set spef [file join $views ${design}_$corner.spef]
  set spef_design ""
  if {[file exists $spef]} {
    set channel [open $spef]
    while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> spef_design]} {}
    close $channel
  }
  check [expr {$spef_design eq $design}] "$corner SPEF is of design '$spef_design'"

  lassign [read_model [file join $views ${design}_$corner.lib]] pins arcs voltage temperature
  check [expr {[missing $ports $pins] eq "none missing"}] \
    "$corner Liberty has [llength $pins] pins for [llength $ports] ports, [missing $ports $pins]"
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts hundredths minus degrees
  set claimed_voltage $volts.$hundredths
  set claimed_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  check [expr {$voltage ne "" && $temperature ne "" && abs($voltage - $claimed_voltage) < 0.001 \
      && abs($temperature - $claimed_temperature) < 0.1}] \
    "$corner Liberty is characterized at $voltage V and $temperature C"

  set delays {}
  set setups {}
  dict for {key value} $arcs {
    lassign $key pin related type table
    if {$type in {rising_edge falling_edge}} {
      lappend delays $value
    } elseif {$type in {setup_rising setup_falling}} {
      lappend setups $value
    }
  }
  check [expr {[llength $delays] && [llength $setups]}] \
    "$corner Liberty has [llength $delays] clock-to-output and [llength $setups] setup values"
  if {[llength $delays] && [llength $setups]} {
    puts [format "      clock-to-output %.3f to %.3f ns at the least load, setup %.3f to %.3f ns" \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
      [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups]]
  }
  set model($corner) $arcs
}

# CORNER ORDER
# Every delay arc, clock-to-output and clock insertion alike, must shrink from
# each corner to the next one in VIEW_CORNERS, slowest first.
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
  set compared 0
  set unordered {}
  set unmatched 0
  dict for {key value} $model($slower) {
    if {[lindex $key 3] ni {cell_rise cell_fall}} {
      continue
    }
    if {![dict exists $model($faster) $key]} {
      incr unmatched
      continue
    }
    incr compared
    if {[dict get $model($faster) $key] >= $value} {
      lappend unordered "[lrange $key 0 1] [lindex $key 3] [dict get $model($faster) $key] >= $value"
    }
  }
  check [expr {$compared && !$unmatched && ![llength $unordered]}] \
    "$faster delay arcs faster than $slower: $compared compared, $unmatched unmatched, [llength $unordered] not faster [lrange $unordered 0 2]"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
