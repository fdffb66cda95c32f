# DESIGN
# All three corners are loaded, so that the port delays refer to the register nearest the mean
# clock arrival at every corner. Sign-off picks one for each corner's session.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
read_sdc $::env(HANDOFF_MODE_SDC)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set written $::env(HANDOFF_SDC).written
write_sdc -digits 4 $written

# The writer lists the session's library files above the commands, and names the slow library
# in every set_driving_cell. Both are taken out, so that the file names no file and the driver
# comes from whichever corner the integrating design has loaded.
set in [open $written]
set text [read $in]
close $in
set out [open $::env(HANDOFF_SDC) w]
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  puts $out [regsub {^(set_driving_cell) -library \S+} $line {\1}]
}
close $out
file delete $written
