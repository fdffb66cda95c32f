# SCAN FLOPS BY PLACE
set block [ord::get_db_block]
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
# The flops are cut into eight strips of equal count from west to east, one chain a strip. Each
# strip is walked in columns about 4 um wide, north and south in turn, starting and ending at
# the south edge where the chain's pins are.
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {4.0 * $dbu}]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set x0 [lindex $strip 0 0]
  set x1 [lindex $strip end 0]
  set columns [expr {max(2, 2 * int(ceil(($x1 - $x0) / $column_width / 2.0)))}]
  set step [expr {max(1.0, double($x1 - $x0 + 1) / $columns)}]
  set keyed {}
  foreach flop $strip {
    lassign $flop x y inst
    set column [expr {min($columns - 1, int(($x - $x0) / $step))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height [$inst getName] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach entry $order {
    set inst [lindex $entry 3]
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
