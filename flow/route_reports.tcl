# GLOBAL ROUTE REPORTS
# Routing ideas are judged here, before detailed routing: the worst paths on global-route
# parasitics, skew and the congestion summary.
set report_dir $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $report_dir/5_1_grt_hold_paths.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# VIEWS FOR OTHER TOOLS
write_def $::env(RESULTS_DIR)/5_1_grt.def
