source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set report_dir $::env(REPORTS_DIR)
set net_name $::env(GRID_NET)
source $::env(AOA_ROOT)/grid/add_straps.tcl
lassign [add_supply_straps $net_name $::env(GRID_M6_STRAPS)] added new_boxes

# SUMMARY
set summary [open $report_dir/6_0_grid_summary.txt w]
puts $summary "net $net_name"
dict for {layer count} $added {
  puts $summary [format "%-4s %d" $layer $count]
}
foreach box $new_boxes {
  puts $summary "strap [join $box { }]"
}
close $summary
puts [exec cat $report_dir/6_0_grid_summary.txt]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
