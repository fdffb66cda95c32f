# FLOORPLAN VIEW
# The outline is judged on the synthesized cells, so the floorplan is written before the swap.
write_def $::env(RESULTS_DIR)/2_1_floorplan_sized.def

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive. SDFH has QN only, like DFFHQN, so the
# stored polarity stays; the chains invert from one flop to the next.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# FLOPS LEFT WITHOUT SCAN
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "aoa scan: $swapped flops swapped to SDFH"
