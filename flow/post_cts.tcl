# SRAM CLOCK PINS ON THE REGISTER TREE
# The clock pins of each SRAM taken off before the tree get a buffer of their own, fed from the
# tree one level above the leaf driver, below its old clock net, that stands nearest to the pins.
# Where the tree has that level, the SRAM is then clocked about one buffer delay before the
# registers of that leaf, which pays for part of its 50 ps hold time and gives its read paths the
# same time more. Each SRAM clock pin loads 25 fF, so the new buffer is a BUFx12 standing just
# outside the pin edge, and the long wire is on its input.
set block [ord::get_db_block]

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Nets below root through buffers and pairs of inverters that reach registers.
proc leaf_nets {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[is_register_pin $iterm]} {
      if {!$inverted} {
        lappend leaves $net
      }
      continue
    }
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq ""} {
      continue
    }
    set flip [get_property $lib_cell is_inverter]
    if {!$flip && ![get_property $lib_cell is_buffer]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$out getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return [lsort -unique $leaves]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# The net some levels up the tree, climbing only through buffers whose input is itself a buffer
# output, so that no SRAM ever loads the output of a clock gate or the clock port.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        return $inst
      }
    }
  }
  return ""
}

proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [buffer_driver $net]
    if {$driver eq ""} {
      break
    }
    set above [[$driver findITerm A] getNet]
    if {[buffer_driver $above] eq ""} {
      break
    }
    set net $above
  }
  return $net
}
set tap_levels 1

set dbu [$block getDbUnitsPerMicron]
set sram_pins {}
foreach entry $::aoa_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins [list $inst_name $root_name] $pin_name
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set copies 0
dict for {key pin_names} $sram_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name of $inst_name is gone"
  }
  lassign [lrange [[$inst findITerm [lindex $pin_names 0]] getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root 0] {
    lassign [lrange [[driver_of $leaf] getAvgXY] 1 2] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below $root_name for $inst_name"
  }

  set driver [[driver_of $best] getInst]
  set copy [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$copies"]
  set net [odb::dbNet_create $block "sram_clock_$copies"]
  $net setSigType CLOCK
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x - round(2.0 * $dbu)}]
  } else {
    set x [expr {$pin_x + round(1.0 * $dbu)}]
  }
  $copy setLocation $x $pin_y
  $copy setPlacementStatus PLACED
  set feed [tree_net_above [[$driver findITerm A] getNet] $tap_levels]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  incr copies
  puts [format "aoa cts: %s (%s) on a buffer beside it, fed from %s above %s, %.1f um away" $inst_name \
    [join $pin_names " "] [$feed getName] [$driver getName] [expr {double($best_distance) / $dbu}]]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival of the built tree, so the constraints are read
# again. The flow drops SDC_FILE by this step, so the file comes under a name of its own.
set ::clock_tree_built 1
source $::env(AOA_FLOW_SDC)
set_propagated_clock [all_clocks]

# HOLD ALLOWANCE FOR WIRES
set_timing_derate -early -data -net_delay $::env(HOLD_WIRE_DERATE)
estimate_parasitics -placement
report_clock_skew -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# VIEWS FOR OTHER TOOLS
write_def $::env(RESULTS_DIR)/4_cts.def
