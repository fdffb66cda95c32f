# ROUTED GRID
# The router's gcell grid counts as used every track that a wire takes and every track that it
# took away for blockages, the supply grid and the layer adjustment.
read_db $::env(ROUTER_ODB)
set block [ord::get_db_block]
set layers {M2 M3 M4 M5 M6}

proc read_grid {layers} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "no global route grid in $::env(ROUTER_ODB)"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set figures [dict create columns $columns rows $rows x [$grid getGridX] y [$grid getGridY]]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity {}
    set usage {}
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
        lappend usage [expr {int([$grid getUsage $layer $x $y])}]
      }
    }
    dict set figures $name capacity $capacity
    dict set figures $name usage $usage
  }
  return $figures
}

set routed [read_grid $layers]

# TRACKS TAKEN AWAY
# A route with no signal or clock nets leaves in each gcell only what the router took away.
# Nets of dont_touch cells cannot be removed, so the flags are cleared first.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}

# Layers and adjustment as the flow routes
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion
set bare [read_grid $layers]
foreach key {columns rows x y} {
  if {[dict get $bare $key] ne [dict get $routed $key]} {
    error "the route without nets has another grid ($key)"
  }
}

# GCELL FILE
# Along the SRAM pin edges on M4 the router adds tracks for the pins of the nets it routes,
# which the route without nets does not. There the tracks taken away read high, so demand is
# counted from zero and the totals below are short of the router's by those tracks.
set columns [dict get $routed columns]
set rows [dict get $routed rows]
set file [open $::env(GCELL_FILE) w]
puts $file "x [dict get $routed x]"
puts $file "y [dict get $routed y]"
puts $file "# layer column row capacity usage taken_away"
foreach name $layers {
  set horizontal [expr {[[[ord::get_db_tech] findLayer $name] getDirection] eq "HORIZONTAL"}]
  set free 0
  set demand 0
  set short_gcells 0
  set short_tracks 0
  set index 0
  foreach capacity [dict get $routed $name capacity] usage [dict get $routed $name usage] \
    taken [dict get $bare $name usage] {
    set x [expr {$index / $rows}]
    set y [expr {$index % $rows}]
    puts $file "$name $x $y $capacity $usage $taken"
    incr index
    if {$usage < $taken} {
      incr short_gcells
      incr short_tracks [expr {$taken - $usage}]
    }

    # The last column (row) has no edge of its own, so the totals leave it out as the router does.
    if {($horizontal && $x == $columns - 1) || (!$horizontal && $y == $rows - 1)} {
      continue
    }
    incr free [expr {$capacity - $taken}]
    incr demand [expr {max(0, $usage - $taken)}]
  }
  puts [format "gcells %-3s free tracks %8d  demand %8d  usage %5.2f%%  gcells short %4d (%d tracks)" \
    $name $free $demand [expr {100.0 * $demand / $free}] $short_gcells $short_tracks]
}
close $file
