# PINS
# The release's pin script spreads the stream pins over the die height it finds, so it serves
# the taller derivative as it is.
source $::env(AOA_ROOT)/flow/pins.tcl

# PIN ORDER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [[$block getDieArea] xMin]} {
      lappend rows [list west [expr {-$y}] [format "%-22s west  %s y %8.3f" [$bterm getName] [$layer getName] $y]]
    } elseif {[$box xMax] >= [[$block getDieArea] xMax]} {
      lappend rows [list east [expr {-$y}] [format "%-22s east  %s y %8.3f" [$bterm getName] [$layer getName] $y]]
    } elseif {[$box yMax] >= [[$block getDieArea] yMax]} {
      lappend rows [list north $x [format "%-22s north %s x %8.3f" [$bterm getName] [$layer getName] $x]]
    } else {
      lappend rows [list south $x [format "%-22s south %s x %8.3f" [$bterm getName] [$layer getName] $x]]
    }
  }
}
set order [open $::env(RESULTS_DIR)/pin_order.txt w]
foreach edge {west east north south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    puts $order [lindex $row 2]
  }
}
close $order
puts "aoa_l3 pins: [llength $rows] pins written to pin_order.txt"
