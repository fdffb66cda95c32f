# UNIT REGIONS
# They hold global placement only. Later buffers and legalization see no fence.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set chains 8
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops"
}

# Removes the cells that drive only this net once it has no load, and then their inputs' drivers.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# CHAINS
# The flops are cut into eight strips of equal count from west to east, one chain a strip.
# Within a strip the flops of each clock gate, and those of the free clock, are stitched
# together, so that a shift path leaves its clock subtree only where the chain moves to the next
# gate; a path between subtrees carries their skew and needs hold buffers. Each group is walked
# in columns about 4 um wide, north and south in turn, starting and ending at the south edge
# where the chain's pins are.
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {4.0 * $dbu}]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set groups [dict create]
  foreach flop $strip {
    set clock [[[lindex $flop 2] findITerm CLK] getNet]
    dict lappend groups [expr {$clock eq "NULL" ? "" : [$clock getName]}] $flop
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 0]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $clock]
  }
  # The group that holds the flop nearest the scan_out pin goes last, and the chain ends on that
  # flop, so that the last flop stands beside its pin.
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set last_flop ""
  set last_distance 0
  foreach flop $strip {
    lassign $flop x y inst
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$last_flop eq "" || $distance < $last_distance} {
      set last_flop $inst
      set last_distance $distance
    }
  }
  set last_clock [[$last_flop findITerm CLK] getNet]
  set last_clock [expr {$last_clock eq "NULL" ? "" : [$last_clock getName]}]
  set ranked [lsort -real -index 0 $ranked]
  set last [lsearch -exact -index 1 $ranked $last_clock]
  set ranked [concat [lreplace $ranked $last $last] [list [lindex $ranked $last]]]
  set keyed {}
  set rank 0
  foreach entry $ranked {
    set members [lsort -integer -index 0 [dict get $groups [lindex $entry 1]]]
    set x0 [lindex $members 0 0]
    set x1 [lindex $members end 0]
    set columns [expr {max(2, 2 * int(ceil(($x1 - $x0) / $column_width / 2.0)))}]
    set step [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
    foreach flop $members {
      lassign $flop x y inst
      set column [expr {min($columns - 1, int(($x - $x0) / $step))}]
      set height [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $rank $column $height [$inst getName] $inst]
    }
    incr rank
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]]

  set last [lsearch -exact -index 4 $order $last_flop]
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  puts "aoa scan: chain $chain crosses [expr {$rank - 1}] times between clock subtrees"

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach entry $order {
    set inst [lindex $entry 4]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low. The port moves to the last flop, and the tie left without
  # a load goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_unloaded $tied
  puts "aoa scan: chain $chain has [llength $order] flops"
}

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]

# SPARE CELLS
# Added once the chains are stitched, and never on one.
source [file join [file dirname [info script]] spare_cells.tcl]

# GLOBAL PLACEMENT VIEWS
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
