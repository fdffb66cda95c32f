# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)

# Read as the clock report reads them: constraints before the tree, clocks propagated, then the
# extracted wires.
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# PORT SIDES
# A port belongs to the die edge that its pin touches. The clock and supply ports are no
# interface ports.
set block [ord::get_db_block]
set die [$block getDieArea]
set side_of {}
set skipped {clk}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend skipped $name
  }
  if {$name in $skipped} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict set side_of $name west
  } elseif {[$box xMax] == [$die xMax]} {
    dict set side_of $name east
  } elseif {[$box yMin] == [$die yMin]} {
    dict set side_of $name south
  } else {
    error "port $name touches no west, east or south edge"
  }
}
set sides {west east south}
foreach side $sides {
  dict set inputs $side {}
  dict set outputs $side {}
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  if {![dict exists $side_of $name]} {
    error "port $name has no pin in the layout"
  }
  set direction [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}]
  dict lappend $direction [dict get $side_of $name] $port
}

# FLOP LATENCY
# Flop clock pins only, each midway between its early and late arrival, as in the clock report.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ ""} [$inst getName]]
  }
}
set latency {}
set flop_sum 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {$cell_name in $macro_names || [get_property $cell is_clock_gate]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set middle [expr {($late + $early) / 2.0}]
  dict set latency $cell_name [list [get_full_name $pin] $middle]
  set flop_sum [expr {$flop_sum + $middle}]
}
if {[dict size $latency] == 0} {
  error "no flop clock pins found"
}
set mean [expr {$flop_sum / [dict size $latency]}]

# PORT REGISTERS BY SIDE
# Registers at the far end of the worst path from each input or to each output of the side.
proc side_registers {inputs outputs} {
  global latency
  set cells {}
  if {[llength $inputs] > 0} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set registers {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $latency $cell]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc row {name cells} {
  global latency mean
  if {[llength $cells] == 0} {
    error "no port registers on the $name side"
  }
  set values {}
  set total 0.0
  set furthest_gap -1.0
  foreach cell $cells {
    lassign [dict get $latency $cell] pin value
    lappend values $value
    set total [expr {$total + $value}]
    if {abs($value - $mean) > $furthest_gap} {
      set furthest_gap [expr {abs($value - $mean)}]
      set furthest_pin $pin
      set furthest_offset [expr {$value - $mean}]
    }
  }
  return [join [list $name [llength $cells] [format %.2f [tcl::mathfunc::min {*}$values]] \
    [format %.2f [tcl::mathfunc::max {*}$values]] [format %.2f [expr {$total / [llength $cells]}]] \
    [format %.2f $furthest_offset] [string map {\\ ""} $furthest_pin]] \t]
}

# RESULT
set lines [list [join [list corner $corner] \t] \
  [join [list flops [dict size $latency] [format %.2f $mean]] \t] \
  [join {side registers earliest_ps latest_ps mean_ps furthest_from_mean_ps furthest_pin} \t]]
set every {}
foreach side $sides {
  set cells [side_registers [dict get $inputs $side] [dict get $outputs $side]]
  lappend lines [row $side $cells]
  lappend every {*}$cells
}
lappend lines [row all [lsort -unique $every]]
set out [open $::env(PORT_OUT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
