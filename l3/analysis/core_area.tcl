read_db $::env(AREA_ODB)

# CORE AND CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts [format "aoa_l3 core: %.3f %.3f to %.3f %.3f um" [expr {double([$core xMin]) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
report_design_area
report_cell_usage
