source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# HOLD ALLOWANCE FOR WIRES
set_timing_derate -early -data -net_delay $::env(HOLD_WIRE_DERATE)

# PARASITICS
# The routed wires as the final report extracted them, for both corners.
read_spef $::env(RESULTS_DIR)/6_0_routed.spef
set report_dir $::env(REPORTS_DIR)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_0_eco_before.txt

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PORT BUFFERS
# Every port that switches must meet a buffer. The scan outputs were moved onto the last flop of
# each chain after the ports were buffered, and a few still meet that flop's output directly.
# Each gets a buffer at the port, on a net of its own, so the flop's other loads see no change.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
  if {$lib_cell ne "" && [get_property $lib_cell is_buffer] && [llength [$net getITerms]] == 1} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set port_net [odb::dbNet_create $block "port_net_$name"]
  set box [$bterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr buffered
  puts "aoa eco: [$bterm getName] now meets a buffer ([$driver getName] drove it)"
}
puts "aoa eco: $buffered output ports buffered"

# REPAIR
# Limits first, then setup at the slow corner and hold at both, on the extracted wires. The
# fillers go first, so that new and resized cells find room next to where they are needed.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Unchanged cells are locked, so that legalizing moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "aoa eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $report_dir/6_0_eco_drc.rpt -verbose 1
tee -file $report_dir/6_0_eco_layers.txt {report_wire_length -summary -detailed_route}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
