# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# TIMING ON THE ROUTED WIRES
# The mode's SDC with the tree built, so that the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_$mode)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set out_dir $::env(TIMING_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/paths_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $out_dir/paths_${mode}_$corner.txt
set summary [format "aoa_l3 routed %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] [sta::endpoint_violation_count min]]
set handle [open $out_dir/timing_${mode}_$corner.txt w]
puts $handle $summary
close $handle
puts $summary
