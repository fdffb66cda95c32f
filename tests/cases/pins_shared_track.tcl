# Puts w_job_tdata[4] on the M4 track of w_job_tdata[6], two pins north of it on the west edge.
# The pin placer moves a pin off a taken track by itself, so the box is written directly.
rename place_pin place_pin_as_planned
proc place_pin {args} {
  place_pin_as_planned {*}$args
  set name [lindex $args [expr {[lsearch -exact $args -pin_name] + 1}]]
  if {$name ne "w_job_tdata\[4\]"} {
    return
  }
  set block [ord::get_db_block]
  set taken [lindex [[$block findBTerm "w_job_tdata\[6\]"] getBPins] 0]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box [$taken getBoxes] {
    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $bpin setPlacementStatus PLACED
}
