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
# Fixed at the RTL freeze: 521 rows, twice as wide as tall. The row count was then the one whose
# core brought the synthesized cells and the macros nearest 54% (53.99% at 119,301 cells), so a
# later netlist cannot move the outline, the pins or the grid. The core keeps two rows and ten
# sites of margin, as in the release.
set rows 521
set row_height 0.270
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * $die_height}]
set margin_x 0.540
set margin_y 0.540
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "aoa_l3 die: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
