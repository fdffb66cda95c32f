# MEASURED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is exactly twice as wide as tall. The core keeps two rows and ten sites of margin,
# and grows a row at a time until the synthesized cells and the macros fill at most 54% of it.
set utilization 0.54
set row_height 0.270
set margin_x 0.540
set margin_y 0.540
set rows [expr {int(ceil(sqrt(($cell_area + $macro_area) / $utilization / 2.0) / $row_height))}]
while {1} {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  if {($cell_area + $macro_area) / ($core_width * $core_height) <= $utilization} {
    break
  }
  incr rows
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "aoa die: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
