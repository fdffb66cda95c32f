proc grid_microns {dbu value} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Adds an M8 strap over each M6 strap of the net centred at the given y (um), with a V6 and V7
# stack on every stack column of the grid that the M6 strap encloses, and a V8 array under every
# M9 strap of the net. Returns the shapes added by layer and the new straps.
proc add_supply_straps {net_name centres} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] != 1} {
    error "grid: $net_name must be a supply net with one special wire"
  }
  set swire [lindex [$net getSWires] 0]

  # EXISTING GRID
  # Straps, stack columns and via masters are taken from the grid itself, so that the new strap
  # repeats the pattern of the others exactly.
  set m6_straps {}
  set m8_straps {}
  set m9_straps {}
  set stack_x {}
  set m8_over_m6 {}
  set via_masters {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} {
        continue
      }
      set cut [[[$via getViaParams] getCutLayer] getName]
      dict set via_masters $cut [$via getName] 1
      if {$cut eq "V6"} {
        dict set stack_x [lindex [$box getViaXY] 0] 1
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch $layer {
      M6 { if {[$box getDX] > [$box getDY]} { lappend m6_straps $rect } }
      M8 { lappend m8_straps $rect }
      M9 { lappend m9_straps $rect }
    }
  }
  foreach cut {V6 V7 V8} {
    if {![dict exists $via_masters $cut] || [dict size [dict get $via_masters $cut]] != 1} {
      error "grid: $net_name must have exactly one kind of $cut via to copy"
    }
    dict set via_masters $cut [dict keys [dict get $via_masters $cut]]
  }
  foreach strap $m8_straps {
    lassign $strap x0 y0 x1 y1
    foreach under $m6_straps {
      if {[lindex $under 1] >= $y0 && [lindex $under 3] <= $y1} {
        lappend m8_over_m6 [expr {($y0 + $y1) / 2 - ([lindex $under 1] + [lindex $under 3]) / 2}]
      }
    }
  }
  set offsets [lsort -unique $m8_over_m6]
  if {[llength $offsets] != 1} {
    error "grid: the M8 straps of $net_name stand at [llength $offsets] different offsets from their M6 straps"
  }
  set m8_offset [lindex $offsets 0]
  lassign [lindex $m8_straps 0] m8_x0 m8_y0 m8_x1 m8_y1
  set m8_half [expr {($m8_y1 - $m8_y0) / 2}]
  set stack_x [lsort -integer [dict keys $stack_x]]
  puts "grid: $net_name has [llength $m8_straps] M8 straps, [llength $m9_straps] M9 straps and [llength $stack_x] stack columns;\
    each M8 strap is centred [grid_microns $dbu $m8_offset] um from its M6 strap"

  # NEW STRAPS
  # Other nets' M8 shapes must stay at the layer's spacing.
  set m8 [$tech findLayer M8]
  set others {}
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          lappend others [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set stack_via [$block findVia [dict get $via_masters V6]]
  set upper_via [$block findVia [dict get $via_masters V7]]
  set top_via [$block findVia [dict get $via_masters V8]]
  set stack_half [expr {[[$stack_via getBBox] getDX] / 2}]
  set added {M8 0 V6 0 V7 0 V8 0}
  set new_boxes {}
  foreach centre $centres {
    set y [expr {int(round($centre * $dbu))}]
    set under ""
    foreach strap $m6_straps {
      if {([lindex $strap 1] + [lindex $strap 3]) / 2 == $y} {
        set under $strap
      }
    }
    if {$under eq ""} {
      error "grid: no M6 strap of $net_name is centred at $centre um"
    }
    set m8_y [expr {$y + $m8_offset}]
    foreach strap $m8_straps {
      if {[lindex $strap 1] < $m8_y + $m8_half && [lindex $strap 3] > $m8_y - $m8_half} {
        error "grid: the M6 strap at $centre um already has an M8 strap over it"
      }
    }
    foreach span $others {
      if {[lindex $span 0] < $m8_y + $m8_half + [$m8 getSpacing] && [lindex $span 1] > $m8_y - $m8_half - [$m8 getSpacing]} {
        error "grid: an M8 strap at [grid_microns $dbu $m8_y] um would come too near an M8 shape of another net"
      }
    }
    odb::dbSBox_create $swire $m8 $m8_x0 [expr {$m8_y - $m8_half}] $m8_x1 [expr {$m8_y + $m8_half}] STRIPE
    lappend m8_straps [list $m8_x0 [expr {$m8_y - $m8_half}] $m8_x1 [expr {$m8_y + $m8_half}]]
    dict incr added M8
    lappend new_boxes [list M8 [grid_microns $dbu $m8_x0] [grid_microns $dbu [expr {$m8_y - $m8_half}]] [grid_microns $dbu $m8_x1] [grid_microns $dbu [expr {$m8_y + $m8_half}]]]

    # The M6 straps without an M8 strap over them end short of the die edges.
    set columns 0
    foreach x $stack_x {
      if {$x - $stack_half < [lindex $under 0] || $x + $stack_half > [lindex $under 2]} {
        continue
      }
      odb::dbSBox_create $swire $stack_via $x $y STRIPE
      odb::dbSBox_create $swire $upper_via $x $y STRIPE
      incr columns
    }
    dict incr added V6 $columns
    dict incr added V7 $columns

    set arrays 0
    foreach strap $m9_straps {
      set x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
      if {[lindex $strap 1] > $m8_y - $m8_half || [lindex $strap 3] < $m8_y + $m8_half} {
        continue
      }
      odb::dbSBox_create $swire $top_via $x $m8_y STRIPE
      incr arrays
    }
    dict incr added V8 $arrays
    puts "grid: M6 strap at $centre um: M8 strap at [grid_microns $dbu $m8_y] um, $columns stacks, $arrays V8 arrays"
  }
  return [list $added $new_boxes]
}
