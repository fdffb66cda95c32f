# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
set mode $::env(REPORT_MODE)
set report_dir $::env(REPORT_DIR)

# TIMING AT THE SLOW CORNER
# Ideal clocks, wires estimated from the placement, derates and uncertainty from the mode's SDC.
read_sdc constraints/aoa_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/paths_$mode.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/paths_$mode.txt
set summary [format "aoa timing %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps" \
  $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui $hold_wns]]
set out [open $report_dir/timing_$mode.txt w]
puts $out $summary
close $out
puts $summary

# PICTURE
# The supply grid covers everything, so it is left out of the picture.
if {$mode eq "func"} {
  save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/placed.png
}
