# SRAM PIN EDGES
# In fakeregfile_128x64 (and wherever else a pin ends this close to a supply bar) the M4 supply
# bars start 24 nm past the end of the signal pins on the same track. A via dropped onto such a
# pin from M5 overlaps the bar, and no way into the pin from above is legal. M5 is blocked over
# these pin edges, so that every such pin is reached along M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set end_to_end [expr {round(0.040 * $dbu)}]
set strip [expr {round(0.100 * $dbu)}]

proc m4_boxes {iterm layer} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set supply_boxes {}
  set signal_boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      lappend supply_boxes {*}[m4_boxes $iterm $m4]
    } else {
      lappend signal_boxes {*}[m4_boxes $iterm $m4]
    }
  }

  # Pins in the master's own frame, where the kit puts them on the west edge.
  set crowded 0
  foreach pin $signal_boxes {
    lassign $pin px0 py0 px1 py1
    foreach bar $supply_boxes {
      lassign $bar bx0 by0 bx1 by1
      if {$by0 < $py1 && $by1 > $py0 && $bx0 >= $px1 && $bx0 - $px1 < $end_to_end} {
        incr crowded
        break
      }
    }
  }
  if {$crowded == 0} {
    continue
  }

  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
  incr blocked
  puts "aoa route: M5 blocked over the pin edge of [$inst getName], $crowded pins next to a supply bar"
}
puts "aoa route: $blocked macro pin edges blocked on M5"

# HOLD ALLOWANCE FOR WIRES
set_timing_derate -early -data -net_delay $::env(HOLD_WIRE_DERATE)
