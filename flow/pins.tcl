# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# STREAM PINS
# West pins run north to south in this order. Each east pin takes the offset and layer of the
# west pin of the same name, so that abutted instances meet pin to pin. Layers alternate
# between M4 and M6 to halve the crowding on each, and every offset is a track of its layer.
set west_pins {}
foreach stream {job res} width {128 64} {
  lappend west_pins w_${stream}_tvalid w_${stream}_tready w_${stream}_tlast
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend west_pins "w_${stream}_tuser\[$bit\]"
  }
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend west_pins "w_${stream}_tdata\[$bit\]"
  }
}

set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set edge_margin 3.0
set step [expr {($die_height - 2 * $edge_margin) / ([llength $west_pins] - 1)}]
set index 0
foreach west $west_pins {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set wanted [expr {$die_height - $edge_margin - $index * $step}]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set y [expr {$offset + round(($wanted - $offset) / $pitch) * $pitch}]
  set east [string replace $west 0 0 e]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# CLOCK
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# SOUTH PINS
# Chain i starts and ends in the eighth of the die where its flops are stitched. A pin that
# falls under a macro standing on the south edge moves past it. The macros stand up to one
# M4 pitch above the core edge, where their pins meet the tracks.
set south_blocked {}
set south_edge [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] - $south_edge < $dbu} {
    lappend south_blocked [list [expr {double([[$inst getBBox] xMin]) / $dbu - 5.0}] \
      [expr {double([[$inst getBBox] xMax]) / $dbu + 4.0}]]
  }
}

# A blocked pin moves to the nearer free side, so that it stays in its chain's eighth.
proc clear_of_macros {x blocked {direction both}} {
  foreach span $blocked {
    lassign $span low high
    if {$x > $low && $x < $high} {
      if {$direction eq "both"} {
        set east [clear_of_macros $high $blocked east]
        set west [clear_of_macros $low $blocked west]
        return [expr {$west > 0 && $x - $west < $east - $x ? $west : $east}]
      }
      return [clear_of_macros [expr {$direction eq "east" ? $high : $low}] $blocked $direction]
    }
  }
  return $x
}

proc place_south_pin {name x} {
  set pitch 0.048
  set offset 0.012
  place_pin -pin_name $name -layer M5 -location [list [expr {$offset + round(($x - $offset) / $pitch) * $pitch}] 0] \
    -force_to_die_boundary
}

for {set chain 0} {$chain < 8} {incr chain} {
  set x [clear_of_macros [expr {($chain + 0.5) * $die_width / 8}] $south_blocked]
  place_south_pin "scan_in\[$chain\]" $x
  place_south_pin "scan_out\[$chain\]" [expr {$x + 1.0}]
}
set x [clear_of_macros [expr {10.0 * $die_width / 232.0}] $south_blocked]
place_south_pin "inst_id\[1\]" $x
place_south_pin "inst_id\[0\]" [expr {$x + 1.0}]
set x [clear_of_macros [expr {$die_width / 2 - 2.0}] $south_blocked]
place_south_pin rst_n $x
place_south_pin scan_en [expr {$x + 1.0}]

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

# ONE PORT A TRACK
set taken [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set place [list west $layer y [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box xMax] >= [$die xMax]} {
        set place [list east $layer y [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box yMax] >= [$die yMax]} {
        set place [list north $layer x [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        set place [list south $layer x [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      if {[dict exists $taken $place] && [dict get $taken $place] ne [$bterm getName]} {
        lassign $place edge layer axis offset
        error "ports [dict get $taken $place] and [$bterm getName] share one $layer track on the\
          $edge edge, $axis = [format %.3f [expr {double($offset) / $dbu}]] um"
      }
      dict set taken $place [$bterm getName]
    }
  }
}
