# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/aoa_func.sdc
set_propagated_clock [all_clocks]

# WORST PATH FROM EACH INPUT AND TO EACH OUTPUT
# The far end of each path is measured from its pin, so that paths across the die stand out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PORT_OUT) w]
puts $out "port\tdirection\tslack_ps\tdistance_um\tfar_end"
foreach port [get_ports *] {
  set name [get_full_name $port]
  # The scan ports are timed in the shift mode, and case analysis holds them off here.
  if {$name eq "clk" || [string match scan_* $name]} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts $out "$name\t$direction\tunconstrained\t\t"
    continue
  }
  set path [lindex $paths 0]
  set far [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
  set far_name [get_full_name $far]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $far]]
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {$inst eq "NULL"} {
    error "no placed cell for $far_name"
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%s" $name $direction [get_property $path slack] $distance $far_name]
}
close $out
