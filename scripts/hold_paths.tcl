# DESIGN
# Both corners of the flow, on the extracted wires of the layout, with the layout constraints
# that hold repair saw (scan_en free) and port budgets counted from the built tree.
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# CLOCK SUBTREES
# A sink belongs to the clock gate that it meets first walking up the tree through buffers and
# inverters, or to the free tree when the walk reaches the clock port.
set subtree_of_net {}
proc subtree {net} {
  global subtree_of_net
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[dict exists $subtree_of_net $key]} {
    return [dict get $subtree_of_net $key]
  }
  set result none
  if {[llength [$net getBTerms]] > 0} {
    set result free
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [plain [$inst getName]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
          set result [subtree [$input getNet]]
        }
      }
    }
  }
  dict set subtree_of_net $key $result
  return $result
}

proc clock_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc inst_subtree {inst} {
  set iterms [clock_iterms $inst]
  if {$iterms eq ""} {
    return none
  }
  return [subtree [[lindex $iterms 0] getNet]]
}

# CLOCK ARRIVAL AT THE FAST CORNER
# Early arrivals are the fast corner's, since its cells are the faster. Flops give the mean.
# Pin properties come in the libraries' unit (ps), path objects in seconds.
set flop_sum 0.0
set flop_count 0
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [plain [$inst getName]]
    continue
  }
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [clock_iterms $inst] {
    set pin [get_pins [$iterm getName]]
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    if {[$master isBlock]} {
      puts $out [join [list sram_clock [plain [get_full_name $pin]] [format %.2f $arrival] [inst_subtree $inst]] \t]
    } else {
      set flop_sum [expr {$flop_sum + $arrival}]
      incr flop_count
    }
  }
}
if {$flop_count == 0} {
  error "no flop clock pins with a clock arrival"
}
puts $out [join [list flop_clock $flop_count [format %.2f [expr {$flop_sum / $flop_count}]]] \t]
foreach gate $gates {
  puts $out [join [list gate $gate [inst_subtree [$block findInst $gate]]] \t]
}

# HOLD BUFFERS
# A buffer fed by another hold buffer belongs to the same repair. Each chain is named by its
# first buffer.
set pattern $::env(HOLD_PATTERN)
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {[dict size $buffers] == 0} {
  error "no instance matches $pattern"
}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set head {}
proc chain_head {name} {
  global buffers head
  if {[dict exists $head $name]} {
    return [dict get $head $name]
  }
  set inst [dict get $buffers $name]
  set source [driver [[$inst findITerm A] getNet]]
  if {$source ne "" && [dict exists $buffers [$source getName]]} {
    set result [chain_head [$source getName]]
  } else {
    set result $name
  }
  dict set head $name $result
  return $result
}

set members {}
dict for {name inst} $buffers {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set first [chain_head $name]
  dict lappend members $first $name
  puts $out [join [list buffer $name [$master getName] [format %.4f $area] $first] \t]
}

# Loads of a chain past its last buffers: the pins that the repair was made for.
proc chain_loads {names} {
  global buffers
  set loads {}
  foreach name $names {
    set net [[[dict get $buffers $name] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" && ![dict exists $buffers [[$iterm getInst] getName]]} {
        lappend loads [plain [$iterm getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# WORST HOLD PATH THROUGH EACH CHAIN
# The path's launch and capture clock arrivals, its reconvergence credit and hold time, and the
# delay of the hold buffers on it: their own delay and the wire each drives. Without that delay
# the path would be faster by about as much, which gives the slack before repair. An input port
# launches at its data arrival, which counts from the mean clock arrival.
proc pin_inst {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

set chains 0
dict for {first names} $members {
  set pin [get_pins $first/A]
  set worst [lindex [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack] 0]
  set loads [chain_loads $names]
  if {$worst eq ""} {
    puts $out [join [list chain $first [llength $names] [llength $loads] [join $loads ,] unconstrained] \t]
    continue
  }

  set start [get_property $worst startpoint]
  set end_pin [get_property $worst endpoint]
  set points [$worst points]
  set previous ""
  set buffer_delay 0.0
  set logic 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $points $index]
    set point_pin [$point pin]
    if {$index > 0 && ![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
      set inst_name [get_full_name [get_cells -of_objects $point_pin]]
      if {[dict exists $buffers $inst_name]} {
        if {$index + 1 < $count} {
          set next [lindex $points [expr {$index + 1}]]
          set buffer_delay [expr {$buffer_delay + [$next arrival] - [$previous arrival]}]
        }
      } else {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $point_pin]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
          incr logic
        }
      }
    }
    set previous $point
  }

  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end_pin]
  set start_kind port
  set start_tree none
  set launch [ps [[lindex $points 0] arrival]]
  if {$start_inst ne ""} {
    set start_kind [get_property [get_lib_cells -of_objects $start_inst] name]
    set inst [$block findInst [get_full_name $start_inst]]
    set start_tree [inst_subtree $inst]
    set iterm [lindex [clock_iterms $inst] 0]
    if {$iterm ne ""} {
      set launch [format %.2f [get_property [get_pins [$iterm getName]] arrival_min_rise]]
    }
  }
  set end_kind port
  set end_tree none
  if {$end_inst ne ""} {
    set end_kind [get_property [get_lib_cells -of_objects $end_inst] name]
    set end_tree [inst_subtree [$block findInst [get_full_name $end_inst]]]
  }
  set slow [lindex [find_timing_paths -path_delay min -corner slow -through $pin -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] 0]
  set slow_slack [expr {$slow eq "" ? "-" : [ps [$slow slack]]}]
  puts $out [join [list chain $first [llength $names] [llength $loads] [join $loads ,] [ps [$worst slack]] \
    $slow_slack [plain [get_full_name $start]] $start_kind $start_tree [plain [get_full_name $end_pin]] $end_kind \
    $end_tree $launch [ps [$worst target_clk_arrival]] [ps [$worst check_crpr]] [ps [$worst margin]] \
    [ps $buffer_delay] $logic] \t]
  incr chains
}
close $out
puts "aoa hold: [dict size $buffers] hold buffers in [dict size $members] chains, $chains with a hold path"
