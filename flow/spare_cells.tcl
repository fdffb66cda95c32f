# SPARE CELL CLUSTERS
# Gates for a metal-only change, about 1% of the standard-cell area, spread over every unit's
# region in proportion to its cells. Each instance is named spare_<unit>_<cluster>_<kind>, and
# the checks find the spares by that name.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set units {u_ingress u_interp u_covar u_jacobi u_seq u_egress}  ;# the modules of SYNTH_KEEP
set area_share 0.01
set bin_size [expr {round(10.0 * $dbu)}]
set margin [expr {round(1.0 * $dbu)}]

# The kit has no 2:1 multiplexer. AO22 with the cluster's inverter on the select is one.
set cluster {
  tie   TIELOx1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  inv2  INVx1_ASAP7_75t_L
  buf1  BUFx2_ASAP7_75t_L
  buf2  BUFx2_ASAP7_75t_L
  mux   AO22x1_ASAP7_75t_L
  flop  DFFHQNx1_ASAP7_75t_L
}

# MASTERS
set masters {}
set cluster_width 0
set cluster_area 0.0
dict for {kind name} $cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare cells: $name is barred by $pattern"
    }
  }
  dict set masters $kind $master
  incr cluster_width [$master getWidth]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELLS BY UNIT AND BIN
# Taps and macros are left out of the area. Every unit cell votes for the bin under its centre.
set cell_area 0.0
set unit_cells {}
set bin_cells {}
set votes {}
set sum_x {}
set sum_y {}
set clocks {}
foreach unit $units {
  dict set unit_cells $unit 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [lindex [split [$inst getName] ./] 0]
  if {$unit ni $units} {
    continue
  }
  dict incr unit_cells $unit
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  dict incr bin_cells $bin
  dict incr votes [list {*}$bin $unit]
  dict incr sum_x [list {*}$bin $unit] $x
  dict incr sum_y [list {*}$bin $unit] $y
  if {[string match SDFH* [$master getName]]} {
    dict incr clocks [list $unit [[[$inst findITerm CLK] getNet] getName]]
  }
}

# REGIONS
# A bin belongs to the unit with most cells in it. Clusters go into bins where their unit holds
# at least 60% of the cells where there are enough of those, so that the moves of later steps
# leave them inside the region.
set owners {}
dict for {key count} $votes {
  set bin [lrange $key 0 1]
  if {![dict exists $owners $bin] || $count > [lindex [dict get $owners $bin] 1]} {
    dict set owners $bin [list [lindex $key 2] $count]
  }
}
set regions {}
dict for {bin owner} $owners {
  lassign $owner unit count
  set key [list {*}$bin $unit]
  set centre [list [expr {round(double([dict get $sum_x $key]) / $count)}] \
    [expr {round(double([dict get $sum_y $key]) / $count)}]]
  set clear [expr {double($count) / [dict get $bin_cells $bin] >= 0.6}]
  dict lappend regions $unit [list {*}$bin $centre $clear]
}

# CLUSTERS BY UNIT
# In proportion to the unit's cells, largest remainders first, and at least one a unit.
set clusters [expr {max([llength $units], round($area_share * $cell_area / $cluster_area))}]
set unit_total 0
foreach unit $units {
  if {[dict get $unit_cells $unit] == 0 || ![dict exists $regions $unit]} {
    error "spare cells: unit $unit has no cells or no region"
  }
  incr unit_total [dict get $unit_cells $unit]
}
set counts {}
set given 0
set remainders {}
foreach unit $units {
  set exact [expr {double($clusters) * [dict get $unit_cells $unit] / $unit_total}]
  dict set counts $unit [expr {max(1, int($exact))}]
  incr given [dict get $counts $unit]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $clusters} {
    break
  }
  dict incr counts [lindex $entry 0]
  incr given
}

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# The nearest spot for a cluster of this width in a row inside the box, or nothing.
proc spare_spot {rows box x y width} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach row $rows {
    lassign $row row_x row_y row_end orient site
    set low [expr {max($row_x, $x0)}]
    set high [expr {min($row_end, $x1) - $width}]
    if {$row_y < $y0 || $row_y >= $y1 || $high < $low} {
      continue
    }
    set spot_x [expr {min(max($x - $width / 2, $low), $high)}]
    set spot_x [expr {$row_x + ($spot_x - $row_x + $site - 1) / $site * $site}]
    if {$spot_x > $high} {
      continue
    }
    set cost [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spot_x $row_y $orient]
    }
  }
  return [lrange $best 1 end]
}

# PLACEMENT AND WIRING
# The unit's bins are walked in columns, north and south in turn, and every cluster takes the
# bin at an equal step along that walk, at the centre of its unit's cells there, kept 1 um
# inside the bin, on legal sites of one row. Detailed placement clears the overlaps. The flop
# takes the clock of most of the unit's registers: the tree builder then balances it with them,
# and a later change needs no new clock branch. Every input is tied low.
set spares {}
foreach unit $units {
  set unit_clock ""
  set most 0
  dict for {key count} $clocks {
    if {[lindex $key 0] eq $unit && $count > $most} {
      set unit_clock [$block findNet [lindex $key 1]]
      set most $count
    }
  }
  if {$unit_clock eq ""} {
    error "spare cells: no register clock in $unit"
  }
  set candidates [lsearch -all -inline -index 3 [dict get $regions $unit] 1]
  if {[llength $candidates] < [dict get $counts $unit]} {
    set candidates [dict get $regions $unit]
  }
  set walk [lmap bin $candidates {
    lassign $bin column row
    list $column [expr {$column % 2 == 0 ? $row : -$row}] [lindex $bin 2]
  }]
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
  set name [string range $unit 2 end]
  set count [dict get $counts $unit]
  for {set index 0} {$index < $count} {incr index} {
    # A bin whose rows are too short for a cluster passes it on to the next free one.
    set step [expr {int(($index + 0.5) * [llength $walk] / $count)}]
    set spot ""
    for {set tried 0} {$spot eq "" && $tried < [llength $walk]} {incr tried} {
      set position [expr {($step + $tried) % [llength $walk]}]
      if {[info exists taken($unit,$position)]} {
        continue
      }
      lassign [lindex $walk $position] column height centre
      set row [expr {abs($height)}]
      set box [list [expr {$column * $bin_size + $margin}] [expr {$row * $bin_size + $margin}] \
        [expr {($column + 1) * $bin_size - $margin}] [expr {($row + 1) * $bin_size - $margin}]]
      set spot [spare_spot $rows $box {*}$centre $cluster_width]
    }
    if {$spot eq ""} {
      error "spare cells: no room for cluster $index of $unit"
    }
    set taken($unit,$position) 1
    lassign $spot spot_x spot_y orient
    set prefix spare_${name}_${index}
    set low [odb::dbNet_create $block ${prefix}_low]
    set placed {}
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        } elseif {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect $low
        } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect [expr {$pin eq "CLK" ? $unit_clock : $low}]
        }
      }
      lappend placed $inst
      if {$kind ne "flop"} {
        lappend spares [$inst getName]
      }
    }
    foreach inst $placed {
      $inst setOrient $orient
      $inst setLocation $spot_x $spot_y
      $inst setPlacementStatus PLACED
      incr spot_x [[$inst getMaster] getWidth]
    }
  }
  puts [format "aoa spares: %-9s %2d clusters, %6d cells, clock %s" $unit $count \
    [dict get $unit_cells $unit] [$unit_clock getName]]
}
global_connect

# The gates must outlast repair. The flops stay free, or the tree builder cannot take them.
set_dont_touch [get_cells $spares]
puts [format "aoa spares: %d clusters of %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  $clusters [dict size $cluster] [expr {$clusters * $cluster_area}] \
  [expr {100.0 * $clusters * $cluster_area / $cell_area}] $cell_area]
