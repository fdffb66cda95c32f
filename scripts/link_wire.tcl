# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LINK_DEF)

# WIRE BY LINK GROUP
# Each signal net counts its half-perimeter under the set of units whose cells it joins, with
# "port" for a pin and "top" for cells of no unit (buffers, the clock tree, spares).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sums [dict create]
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set units {}
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^u_(ingress|interp|covar|jacobi|seq|egress)[.]} [$inst getName] -> unit]} {
      lappend units $unit
    } else {
      lappend units top
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend boxes [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend units port
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin]]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set xs [lsort -integer [lmap point $boxes {lindex $point 0}]]
  set ys [lsort -integer [lmap point $boxes {lindex $point 1}]]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set key [join [lsort -unique $units] +]
  dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $length : $length}]
  dict incr counts $key
}
set rows {}
dict for {key length} $sums {
  lappend rows [list $key [dict get $counts $key] $length]
}
set out [open $::env(LINK_OUT) w]
puts $out "units\tnets\twire_um"
set total 0.0
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $out [format "%s\t%d\t%.0f" {*}$row]
  set total [expr {$total + [lindex $row 2]}]
}
puts $out [format "total\t\t%.0f" $total]
close $out
