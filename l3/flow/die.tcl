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
# Twice as wide as tall, in whole rows and sites, with the row count whose core brings the
# synthesized cells and the macros nearest the target. The core keeps two rows and ten sites of
# margin, as in the release.
set utilization 0.54
set row_height 0.270
set margin_x 0.540
set margin_y 0.540
set needed [expr {($cell_area + $macro_area) / $utilization}]
set best_rows 0
set best_error 0.0
for {set rows 300} {$rows < 700} {incr rows} {
  set height [expr {$rows * $row_height}]
  set core [expr {(2 * $height - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set error [expr {abs(($cell_area + $macro_area) / $core - $utilization)}]
  if {$best_rows == 0 || $error < $best_error} {
    set best_rows $rows
    set best_error $error
  }
}
set die_height [expr {$best_rows * $row_height}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "aoa_l3 die: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $best_rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
