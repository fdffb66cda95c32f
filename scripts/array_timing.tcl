# DESIGN
# Flat: every instance is the block's own netlist with its own parasitics. Views: every instance
# is the block's Liberty model at this corner.
foreach lib $::env(ARRAY_LIBS) {
  read_liberty $lib
}
set mode $::env(ARRAY_MODE)
if {$mode eq "flat"} {
  read_verilog $::env(ARRAY_BLOCK_NETLIST)
} else {
  read_liberty $::env(ARRAY_BLOCK_VIEW)
}
read_verilog $::env(ARRAY_NETLIST)
link_design aoa_array
set instances [get_cells u_aoa*]

# PARASITICS
# The links between neighbours are zero-length wires that join the pins of the two instances.
if {$mode eq "flat"} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(ARRAY_BLOCK_SPEF)
  }
  read_spef $::env(ARRAY_LINK_SPEF)
}

# CLOCK
# One ideal source reaches the four clk pins at the same time.
create_clock -name clk -period 1176.47 [get_ports clk]
if {$::env(ARRAY_PROPAGATED)} {
  set_propagated_clock [get_clocks clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

# DERATES
# A view carries the derates inside its setup and hold checks, but its clock-to-output arcs are
# nominal and take the cell derate here, as they will in the integrating design.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# LINK PATHS
# The worst setup and hold path through each receiving pin of a link: west inputs for the
# forwarded streams, east tready inputs for the ready paths.
set table [open $::env(ARRAY_OUT) w]
puts $table "pin\tcheck\tslack_ps\tstartpoint\tendpoint"
set count [llength $instances]
for {set k 0} {$k < $count - 1} {incr k} {
  set receivers [concat \
    [get_pins -filter "direction == input" u_aoa[expr {$k + 1}]/w_*] \
    [get_pins -filter "direction == input" u_aoa$k/e_*]]
  foreach pin $receivers {
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        puts $table [format "%s\t%s\t\t\t" [get_full_name $pin] $check]
        continue
      }
      puts $table [format "%s\t%s\t%.2f\t%s\t%s" [get_full_name $pin] $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $table

# WORST LINK PATHS
set forward [get_pins -filter "direction == input" {u_aoa1/w_* u_aoa2/w_* u_aoa3/w_*}]
set ready [get_pins -filter "direction == input" {u_aoa0/e_* u_aoa1/e_* u_aoa2/e_*}]
set report $::env(ARRAY_REPORT)
report_checks -through $forward -path_delay max -format full_clock_expanded -digits 2 > $report
report_checks -through $forward -path_delay min -format full_clock_expanded -digits 2 >> $report
report_checks -through $ready -path_delay max -format full_clock_expanded -digits 2 >> $report
report_checks -through $ready -path_delay min -format full_clock_expanded -digits 2 >> $report
