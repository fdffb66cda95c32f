# UNIT BANDS
# Each unit gets a band of the core, west to east in data-flow order, holding its share of the
# placeable area: the core less the macros with their halos and the soft keep-outs. Global
# placement is fenced to the port strips and the egress band only. The regions go again after
# global placement (flow/scan_stitch.tcl), so that later buffers and legalization are free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# GROUPS
# The first pattern that matches a cell's name gives its group. The header queue stands with
# the egress, which reads it. The west ready flops take e_job_tready and e_res_tready across the
# die, since they drive the west ready outputs.
set unit_order {ingress interp covar jacobi seq egress}
set group_patterns {
  west_ports {u_ingress.u_skid.* u_egress.u_skid.* u_ingress.w_job_tready* u_ingress.hold_* u_ingress.read_answered*
              u_egress.w_res_tready*}
  east_ports {u_ingress.u_east.* u_egress.u_east.*}
  egress     {u_egress.* u_ingress.u_headers.*}
  ingress    {u_ingress.*}
  interp     {u_interp.* u_interp_gate.*}
  covar      {u_covar.* u_covar_gate.*}
  jacobi     {u_jacobi.* u_jacobi_gate.*}
  seq        {u_seq.* u_seq_gate.*}
}

proc group_of {name patterns} {
  foreach {group list} $patterns {
    foreach pattern $list {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Registers that drive a port through buffers and inverters stand with that port's edge too.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [expr {[[$driver getMaster] isSequential] ? $driver : ""}]
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set cell_group {}
set group_area {}
foreach group [concat west_ports east_ports $unit_order] {
  dict set group_area $group 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set group [group_of [$inst getName] $group_patterns]
  if {$group ne ""} {
    dict set cell_group [$inst getName] $group
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq ""} {
    continue
  }
  set side [expr {[string match w_* [$bterm getName]] ? "west_ports" : [string match e_* [$bterm getName]] ? "east_ports" : ""}]
  if {$side ne ""} {
    dict set cell_group [$register getName] $side
  }
}
# Unnamed logic between registers and ports of one edge group stands with that group, so that
# paths inside a port stage or the header queue's read multiplexer do not cross the die and back.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![$inst isFixed]}]
}

proc cone {starts direction limit} {
  set found [dict create]
  set nets $starts
  for {set depth 0} {$depth < $limit && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "forward") != [$iterm isInputSignal] || ![combinational $inst] || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] 1
        foreach pin [$inst getITerms] {
          if {(($direction eq "forward") ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Registers that capture a west input through logic stand at the west edge too. The west
# ready flops and the east output stages, found above, keep their edge.
set captured_from_west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match w_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend captured_from_west [$bterm getNet]
  }
}
set logic [cone $captured_from_west forward 32]
set nets $captured_from_west
dict for {name unused} $logic {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set captures 0
foreach net [lsort -unique $nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set current [expr {[dict exists $cell_group [$inst getName]] ? [dict get $cell_group [$inst getName]] : ""}]
      if {$current ni {west_ports east_ports}} {
        dict set cell_group [$inst getName] west_ports
        incr captures
      }
    }
  }
}
puts "aoa band: $captures registers capture west inputs"

set cone_depth 6
set edge_ports {west_ports w_* east_ports e_* egress none}
foreach {group ports} $edge_ports {
  set sources {}
  set sinks {}
  foreach bterm [$block getBTerms] {
    if {[string match $ports [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [$bterm getNet]
      } else {
        lappend sinks [$bterm getNet]
      }
    }
  }
  dict for {name member} $cell_group {
    if {$member ne $group} {
      continue
    }
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend sources [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [$iterm getNet]
      }
    }
  }
  set forward [cone $sources forward $cone_depth]
  set backward [cone $sinks backward $cone_depth]
  set joined 0
  dict for {name unused} $forward {
    set current [expr {[dict exists $cell_group $name] ? [dict get $cell_group $name] : ""}]
    if {[dict exists $backward $name] && $current ni {west_ports east_ports}} {
      dict set cell_group $name $group
      incr joined
    }
  }
  puts "aoa band: $joined cells of logic join $group"
}

dict for {name group} $cell_group {
  set master [[$block findInst $name] getMaster]
  dict set group_area $group [expr {[dict get $group_area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# PLACEABLE AREA BY COLUMN
# Columns of one placement site; each loses the macros with their halos and the soft keep-outs
# that cross it.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
      [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set column_width 0.054
set columns [expr {int(round(($core_east - $core_west) / $column_width))}]
set placeable {}
set total 0.0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_west + ($column + 0.5) * $column_width}]
  set spans {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1} {
      lappend spans [list [expr {max($y0, $core_south)}] [expr {min($y1, $core_north)}]]
    }
  }
  set covered 0.0
  set reach $core_south
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $reach)}]
    if {$y1 > $y0} {
      set covered [expr {$covered + $y1 - $y0}]
      set reach $y1
    }
  }
  set area [expr {($core_north - $core_south - $covered) * $column_width}]
  lappend placeable $area
  set total [expr {$total + $area}]
}

# PORT STRIPS
# Wide enough for their registers at a density of 0.4, since their ports need room for buffers.
set strip_density 0.4
set height [expr {$core_north - $core_south}]
foreach side {west_ports east_ports} {
  set width [expr {$column_width * ceil([dict get $group_area $side] / $strip_density / $height / $column_width)}]
  dict set strips $side $width
  puts [format "aoa band: %-10s strip %.3f um wide, cells %.1f um2" $side $width [dict get $group_area $side]]
}

# BANDS
# The front end ends at the Jacobi column and the back end starts there, each at its own
# density, because the front-end macros and their channels leave the front end more placeable
# area than its cells' share. The port strips are taken off first at their edges.
set jacobi_column $core_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_jacobi.* [$inst getName]]} {
    set jacobi_column [expr {min($jacobi_column, double([[$inst getBBox] xMin]) / $dbu - $halo)}]
  }
}
set bands {}
set column [expr {int(round([dict get $strips west_ports] / $column_width))}]
set split [expr {int(round(($jacobi_column - $core_west) / $column_width))}]
set east_end [expr {$columns - int(round([dict get $strips east_ports] / $column_width))}]
foreach {half units last} [list front {ingress interp covar} $split back {jacobi seq egress} $east_end] {
  set first $column
  set cells 0.0
  foreach unit $units {
    set cells [expr {$cells + [dict get $group_area $unit]}]
  }
  set room 0.0
  for {set i $first} {$i < $last} {incr i} {
    set room [expr {$room + [lindex $placeable $i]}]
  }
  set density [expr {$cells / $room}]
  puts [format "aoa bands: %s end %.3f to %.3f um, placeable %.1f um2, cells %.1f um2, density %.3f" $half \
    [expr {$core_west + $first * $column_width}] [expr {$core_west + $last * $column_width}] $room $cells $density]
  set sum 0.0
  set target 0.0
  foreach unit $units {
    set west [expr {$core_west + $column * $column_width}]
    set target [expr {$target + [dict get $group_area $unit] / $density}]
    while {$column < $last && ($sum + [lindex $placeable $column] <= $target || $unit eq [lindex $units end])} {
      set sum [expr {$sum + [lindex $placeable $column]}]
      incr column
    }
    set east [expr {$core_west + $column * $column_width}]
    dict set bands $unit [list $west $east]
    puts [format "aoa band: %-8s %8.3f to %8.3f um, cells %8.1f um2" $unit $west $east [dict get $group_area $unit]]
  }
}

# REGIONS
# The port strips and the egress band are fenced; the units between settle by their links.
set fenced {west_ports egress east_ports}
set spans [dict create \
  west_ports [list $core_west [expr {$core_west + [dict get $strips west_ports]}]] \
  east_ports [list [expr {$core_east - [dict get $strips east_ports]}] $core_east]]
foreach unit $unit_order {
  dict set spans $unit [dict get $bands $unit]
}
set fences {}
foreach group $fenced {
  lappend fences $group [dict get $spans $group]
}
set members [dict create]
dict for {name group} $cell_group {
  dict lappend members $group $name
}
foreach {group span} $fences {
  lassign $span x0 x1
  set region [odb::dbRegion_create $block aoa_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [$core yMin] [expr {round($x1 * $dbu)}] [$core yMax]
  set fence [odb::dbGroup_create $region aoa_$group]
  foreach name [dict get $members $group] {
    $fence addInst [$block findInst $name]
  }
  puts [format "aoa region: %-10s %8.3f to %8.3f um, %d cells" $group $x0 $x1 [llength [dict get $members $group]]]
}
