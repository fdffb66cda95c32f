# MACROS AND UNIT BANDS
source $::env(AOA_ROOT)/flow/macros.tcl

# LOGIC BETWEEN THE EDGES
# The west ready flops and the east output stages feed each other through shared logic (the
# egress's idle boundary, the east stage's room). The band rules can fence such cells to both
# edges in turn, and a path then crosses the die several times. A fenced cell of one edge that
# reaches a register of the other edge within the cone depth leaves its fence, so that timing
# places it.
set crossing_depth 16
set block [ord::get_db_block]
proc group_register_inputs {group_name} {
  set nets {}
  foreach inst [[[ord::get_db_block] findGroup $group_name] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

set released 0
foreach {fenced other} {aoa_west_ports aoa_east_ports aoa_east_ports aoa_west_ports aoa_west_ports aoa_egress aoa_egress aoa_west_ports} {
  set reaching [cone [group_register_inputs $other] backward $crossing_depth]
  set group [$block findGroup $fenced]
  set count 0
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential] && [dict exists $reaching [$inst getName]]} {
      $group removeInst $inst
      incr count
    }
  }
  incr released $count
  puts "aoa_l3 band: $count cells of $fenced reach a register of $other and leave the fence"
}
