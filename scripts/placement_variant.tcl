# FLOORPLAN
read_db $::env(PLACEMENT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FENCES KEPT
# Regions of the floorplan whose group is not listed go, so that one floorplan database serves
# every variant.
foreach group [$block getGroups] {
  if {[string range [$group getName] 4 end] ni $::env(PLACEMENT_FENCES)} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[llength [$region getGroups]] == 0} {
    odb::dbRegion_destroy $region
  }
}

# PLACEMENT WITHOUT TIMING
global_placement -density 0.62 -skip_io

# UNIT SPANS
foreach unit {u_ingress u_interp u_covar u_jacobi u_seq u_egress} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      lappend xs [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  puts [format "aoa span: %-10s %6d cells, x 10%% %6.1f, 50%% %6.1f, 90%% %6.1f um" $unit $count \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {$count * 9 / 10}]]]
}
