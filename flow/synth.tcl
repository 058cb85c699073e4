yosys -import
source flow/config.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# LIBRARIES AS BLACK BOXES
read_liberty -lib $cell_lib(slow)
foreach master $macro_masters {
  read_liberty -lib $macro_lib(slow,$master)
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions]
if {[info exists ::env(N_TAGS)] && $::env(N_TAGS) ne ""} {
  lappend slang_args -G N_TAGS=$::env(N_TAGS)
}
if {[info exists ::env(SYNTH_UNITS)]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
if {[info exists ::env(SYNTH_UNITS)]} {
  synth -top $design
} else {
  synth -top $design -flatten
}
chformal -remove
delete t:\$print

# Flops take the name of the register they hold before mapping, so that
# equivalence and scan stitching find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

set constraints [file join $results abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load [expr {$abc_load_ff / 1000.0}]"
close $channel
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args \
  -D $abc_period_ps -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# REPORTS
if {[info exists ::env(SYNTH_UNITS)]} {
  tee -o [file join $reports synth_units.txt] stat -liberty $cell_lib(slow) \
    {*}[concat {*}[lmap master $macro_masters {list -liberty $macro_lib(slow,$master)}]]
  exit
}
tee -o [file join $reports synth_check.txt] check -mapped
tee -o [file join $reports synth_stat.txt] stat -liberty $cell_lib(slow) \
  {*}[concat {*}[lmap master $macro_masters {list -liberty $macro_lib(slow,$master)}]]

write_verilog -noattr -noexpr -nohex -nodec [file join $results synth.v]
