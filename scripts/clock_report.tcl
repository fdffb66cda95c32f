# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)

# The constraints are read as before the tree, so that port budgets are not measured against
# the mean arrival (slow, and no part of this report); the clocks are then propagated.
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed design brings its extracted SPEF. A placed one gets estimates, with clock wires
# priced on M5 as the tree was built.
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SINKS
# Flop clock pins and SRAM clock pins. Clock gates are no sinks: they sit inside the tree.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ ""} [$inst getName]]
  }
}
set flop_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $macro_names || [get_property $cell is_clock_gate]} {
    continue
  }
  lappend flop_pins $pin
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    set lib_pin [lindex [get_lib_pins -quiet $master/$port] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend macro_pins [get_pins [$inst getName]/$port]
    }
  }
}
if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
  error "no flop or SRAM clock pins found"
}

# A pin's latency is taken midway between its early and late arrival, as port budgets take it;
# insertion delay is the late arrival.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($late + $early) / 2.0}] $late]
}

set middle {}
set insertion 0.0
set insertion_pin ""
foreach pin [concat $flop_pins $macro_pins] {
  lassign [latency $pin] mid late
  dict set middle [get_full_name $pin] $mid
  if {$late > $insertion} {
    set insertion $late
    set insertion_pin [get_full_name $pin]
  }
}
set values [dict values $middle]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set skew [expr {$latest - $earliest}]
set flop_sum 0.0
foreach pin $flop_pins {
  set flop_sum [expr {$flop_sum + [dict get $middle [get_full_name $pin]]}]
}
set mean [expr {$flop_sum / [llength $flop_pins]}]
set macro_values [lmap pin $macro_pins {dict get $middle [get_full_name $pin]}]
set flop_values [lmap pin $flop_pins {dict get $middle [get_full_name $pin]}]

# PORT REGISTERS
# Registers that capture an input port or launch an output port, clk itself aside, found from
# the worst path to or from each of their pins.
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_cells [lsort -unique $port_cells]
set spread 0.0
set spread_pin ""
set port_count 0
foreach pin $flop_pins {
  if {[get_full_name [get_cells -of_objects $pin]] ni $port_cells} {
    continue
  }
  incr port_count
  set gap [expr {abs([dict get $middle [get_full_name $pin]] - $mean)}]
  if {$gap > $spread} {
    set spread $gap
    set spread_pin [get_full_name $pin]
  }
}
if {$port_count == 0} {
  error "no port registers found"
}

# RESULT
set limits [list insertion $::env(CLOCK_MAX_INSERTION) skew $::env(CLOCK_MAX_SKEW) \
  spread $::env(CLOCK_MAX_PORT_SPREAD)]
set lines {}
lappend lines [format "aoa clock %s: %d flop and %d SRAM clock pins, mean latency %.1f ps, flops %.1f to %.1f ps, SRAM pins %.1f to %.1f ps" \
  $corner [llength $flop_pins] [llength $macro_pins] $mean \
  [tcl::mathfunc::min {*}$flop_values] [tcl::mathfunc::max {*}$flop_values] \
  [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
set failed 0
foreach {name value where} [list insertion $insertion $insertion_pin skew $skew "$earliest to $latest ps" \
                                 spread $spread $spread_pin] {
  set limit [dict get $limits $name]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set label [dict get {insertion "insertion delay" skew "skew" spread "port registers from the mean"} $name]
  if {$name eq "spread"} {
    append label " ($port_count registers)"
  }
  lappend lines [format "%s %s %s: %.1f ps, limit %.1f ps (%s)" $verdict $corner $label $value $limit $where]
}
set out [open $::env(CLOCK_OUT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
