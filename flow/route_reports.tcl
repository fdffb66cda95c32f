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

# LAYER USAGE
# Capacity and use of each signal layer summed over the gcells, in tracks, with the share of
# gcells at 90% or more of their tracks and the count of those over them.
tee -variable lengths -quiet {report_wire_length -summary -global_route}
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set lines [list "Signal layers at global route, tracks summed over $columns x $rows gcells"]
lappend lines [format "%-5s %-10s %10s %10s %7s %12s %11s %12s" layer direction capacity usage usage \
  "gcells >=90%" "gcells over" "wire um"]
foreach name {M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  set capacity 0.0
  set usage 0.0
  set full 0
  set over 0
  set open_gcells 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tracks [$grid getCapacity $layer $column $row]
      set used [$grid getUsage $layer $column $row]
      set capacity [expr {$capacity + $tracks}]
      set usage [expr {$usage + $used}]
      if {$tracks > 0} {
        incr open_gcells
        incr full [expr {$used >= 0.9 * $tracks}]
        incr over [expr {$used > $tracks}]
      }
    }
  }
  if {![regexp -line "^$name\\s+(\\S+)um" $lengths -> wire] || $capacity == 0} {
    error "no global route figures for $name"
  }
  lappend lines [format "%-5s %-10s %10.0f %10.0f %6.1f%% %11.1f%% %11d %12.0f" $name \
    [$layer getDirection] $capacity $usage [expr {100.0 * $usage / $capacity}] \
    [expr {100.0 * $full / $open_gcells}] $over $wire]
}
set table [open $report_dir/5_1_grt_layers.txt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]

# VIEWS FOR OTHER TOOLS
write_def $::env(RESULTS_DIR)/5_1_grt.def
