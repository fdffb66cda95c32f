# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# Under the GUI an image is written only for an area given in full, and a failed write is only
# a warning, so every picture is checked for.
proc picture {file args} {
  file delete $file
  save_image {*}$args $file
  if {![file exists $file]} {
    error "no picture written: $file"
  }
}

# LAYOUT
# Cells, macros and signal wires; the supply grid covers everything and is left out.
picture $out/layout.png -resolution 0.6 -area [list -5 -5 [expr {$die_x + 5}] [expr {$die_y + 5}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}

# CONGESTION
# The router's demand over the tracks it leaves free, from the gcell file of its own global
# route. The grid then holds exactly those two figures, so that the heat map draws per gcell
# what the router's congestion report sums per layer, and 100% is a gcell with no track to spare.
if {[info exists ::env(PICTURE_GCELLS)]} {
  if {![gui::enabled]} {
    error "the congestion pictures carry labels, which need openroad -gui"
  }
  set file [open $::env(PICTURE_GCELLS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  # Grid lines
  set patterns {}
  foreach axis {x y} line [lrange $lines 0 1] {
    set positions [lrange $line 1 end]
    if {[lindex $line 0] ne $axis || [llength $positions] < 2} {
      error "$::env(PICTURE_GCELLS): no $axis grid lines"
    }
    set step [expr {[lindex $positions 1] - [lindex $positions 0]}]
    for {set i 1} {$i < [llength $positions]} {incr i} {
      if {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]] != $step} {
        error "$::env(PICTURE_GCELLS): uneven $axis grid at line $i"
      }
    }
    lappend patterns [list [lindex $positions 0] [llength $positions] $step]
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  } else {
    $grid resetGrid
  }
  $grid addGridPatternX {*}[lindex $patterns 0]
  $grid addGridPatternY {*}[lindex $patterns 1]

  # Free tracks and demand
  set layers {M2 M3 M4 M5 M6}
  set gcells 0
  foreach line [lrange $lines 2 end] {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign $line name x y capacity usage taken
    if {$name ni $layers || ![string is integer -strict $taken]} {
      error "$::env(PICTURE_GCELLS): unreadable line '$line'"
    }
    set layer [[ord::get_db_tech] findLayer $name]
    $grid setCapacity $layer $x $y [expr {$capacity - $taken}]
    $grid setUsage $layer $x $y [expr {max(0, $usage - $taken)}]
    incr gcells
  }
  set expected [expr {[llength $layers] * [lindex $patterns 0 1] * [lindex $patterns 1 1]}]
  if {$gcells != $expected} {
    error "$::env(PICTURE_GCELLS): $gcells gcells of $expected"
  }

  # Heat maps
  # The map of all layers shows the worse of the horizontal layers (M2, M4, M6) and the vertical
  # ones (M3, M5), each summed over its layers. A gcell with no free track is left blank.
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing ShowLegend 1
  set run [expr {[info exists ::env(PICTURE_RUN)] ? ", run $::env(PICTURE_RUN)" : ""}]
  set free_tracks "Free tracks: all tracks less blockages, supply grid and layer adjustment"
  foreach name [concat All $layers] {
    gui::set_heatmap Routing Layer $name
    gui::set_heatmap Routing rebuild
    set scope [expr {$name eq "All" ? "worse of M2+M4+M6 and M3+M5" : $name}]
    gui::clear_labels
    gui::add_label 1 -1 "Global route demand over free tracks per gcell, $scope$run" "top left" \
      white 10
    gui::add_label 1 -5.5 "$free_tracks. 100%: none to spare. Blank: none free." "top left" \
      white 10
    set png [expr {$name eq "All" ? "congestion.png" : "congestion_$name.png"}]
    picture $out/$png -resolution 0.3 -area [list 0 -10 $die_x $die_y] \
      -display_option {{Heat Maps/Routing Congestion} true} \
      -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      -display_option {Nets/Power false} -display_option {Nets/Ground false}
  }
}

