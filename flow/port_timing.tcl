# Each input's setup and hold requirement and each output's clock-to-output, measured on the flat
# design at this corner against the clock edge at the clk pin, as the model states them.
# Uncertainty is set to 0 because the model leaves it to the integrating design.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set table [open $out/ports_$corner.tsv w]
puts $table "port\tcheck\tedge\tvalue_ps\tload_ff"

proc worst_path {edge_option port side} {
  lindex [find_timing_paths $edge_option $port -path_delay $side -group_path_count 1] 0
}

foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  foreach edge {rise fall} {
    foreach side {max min} check {setup hold} capture [list $period 0] {
      set path [worst_path -${edge}_from $port $side]
      if {$path eq ""} continue
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      set required [get_property [lindex $points end] required]
      set margin [expr {($arrival - $launch) - ($required - $capture)}]
      if {$check eq "hold"} {
        set margin [expr {-$margin}]
      }
      puts $table [format "%s\t%s\t%s\t%.2f\t" $name $check $edge $margin]
    }
  }
}

foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [worst_path -${edge}_to $port $side]
      if {$path eq ""} continue
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $table [format "%s\tclock_to_out_%s\t%s\t%.2f\t%.3f" $name $side $edge $arrival $load]
    }
  }
}
close $table
