# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

# Macros of one master under one unit, sorted by name; the count is part of the plan.
proc find_macros {master_name unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$unit*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name under $unit, found [llength $found]: $found"
  }
  return [lsort $found]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The kit's macros have their pins on the west edge in R0, so MY turns them to face east.
proc place_south {name x orientation} {
  set block [ord::get_db_block]
  set y [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# place_macro puts the pins on tracks, which can lift a north macro past the core; it then
# goes one M4 pitch lower.
proc place_north {name x orientation} {
  set block [ord::get_db_block]
  set y [expr {double([[$block getCoreArea] yMax]) / [$block getDbUnitsPerMicron] - [macro_height $name]}]
  while {1} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    if {[[[$block findInst $name] getBBox] yMax] <= [[$block getCoreArea] yMax]} {
      return
    }
    [$block findInst $name] setPlacementStatus PLACED
    set y [expr {$y - 0.048}]
  }
}

# COLUMNS
# The macros stand in data-flow order from the west, packed so that the back end keeps the
# rest of the width. Channels: 2 um back to back, 10 um where pins face pins or a south pin
# lands, 12 um for the covariance lanes.
set west_strip 12.0
set back_to_back 2.0
set pin_channel 10.0
set lane_channel 12.0

# RAW SNAPSHOT BUFFER
# On the north edge, so that inst_id and chain 0 keep their south pins, with its pins facing
# the ingress that writes it.
set raw [find_macros fakeram_256x128 u_ingress 1]
set raw_x [expr {$core_west + $west_strip}]
place_north $raw $raw_x R0

# INTERPOLATION MATRIX AND VIRTUAL SNAPSHOT
lassign [find_macros fakeram_256x64 u_interp 2] matrix_north matrix_south
set matrix_x [expr {$raw_x + [macro_width $raw] + $back_to_back}]
place_north $matrix_north $matrix_x MY
place_south $matrix_south $matrix_x MY
set snapshot [find_macros fakeregfile_64x64 u_interp 1]
set snapshot_x [expr {$matrix_x + [macro_width $matrix_south] + $pin_channel}]
place_south $snapshot $snapshot_x R0

# COVARIANCE ACCUMULATORS
lassign [find_macros fakeregfile_64x64 u_covar 4] accumulator0 accumulator1 accumulator2 accumulator3
set covar_west [expr {$snapshot_x + [macro_width $snapshot] + $back_to_back}]
set covar_east [expr {$covar_west + [macro_width $accumulator0] + $lane_channel}]
place_north $accumulator0 $covar_west MY
place_south $accumulator1 $covar_west MY
place_north $accumulator2 $covar_east R0
place_south $accumulator3 $covar_east R0

# JACOBI MATRIX
# Pins face east, toward the rotation lanes that read and write it every cycle.
lassign [find_macros fakeregfile_128x64 u_jacobi 2] jacobi_north jacobi_south
set jacobi_x [expr {$covar_east + [macro_width $accumulator3] + $back_to_back}]
place_north $jacobi_north $jacobi_x MY
place_south $jacobi_south $jacobi_x MY

# LEFT OVER
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the plan"
  }
}

# KEEP-OUTS
# A soft strip in front of each pin edge keeps global placement clear for the hold buffers
# of the macro pins. Channels under 8 um between facing macro edges get soft blockages too,
# so that logic is not packed into them.
set pin_strip 3.0
set channel_max 8.0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  lappend boxes [list $x0 $y0 $x1 $y1]
  set strip [expr {round($pin_strip * $dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set blockage [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $strip}] $y1]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {$x0 - $strip}] $y0 $x0 $y1]
  }
  $blockage setSoft
}
foreach west $boxes {
  foreach east $boxes {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$gap > 0 && $gap < $channel_max * $dbu && $high > $low} {
      set blockage [odb::dbBlockage_create $block $wx1 $low $ex0 $high]
      $blockage setSoft
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "aoa macro: %-40s %-20s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# UNIT BANDS
source [file join [file dirname [info script]] regions.tcl]
