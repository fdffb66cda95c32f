# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  puts "aoa check FAIL: $text"
  incr failures
}

proc pass {text} {
  puts "aoa check pass: $text"
}

# CONSTRAINTS
# Every query of the SDC must find something: the queries are wrapped before it is read, and
# each empty answer is kept.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc $::env(CHECK_SDC)
read_sdc $sdc
foreach query $unmatched {
  fail "$sdc: $query matches nothing"
}
if {[llength $unmatched] == 0} {
  pass "$sdc: every query matches"
}

# Unconstrained endpoints are judged on the layout constraints, where scan_en is free and every
# path is timed. The modes' own constraints stop the scan paths by case analysis.
set level $::env(CHECK_LEVEL)
if {$level eq "all"} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
    fail "$sdc: $count unconstrained endpoints"
    puts [join [lrange [split $report "\n"] 0 20] "\n"]
  } else {
    pass "$sdc: no unconstrained endpoint"
  }
}
if {$level in {all clocks}} {
  with_output_to_variable report {check_setup -verbose -no_clock -multiple_clock -no_input_delay -loops -generated_clocks}
  if {[string match "*Warning*" $report]} {
    fail "$sdc: check_setup reports problems"
    puts [join [lrange [split $report "\n"] 0 20] "\n"]
  } else {
    pass "$sdc: clocks, input delays and loops"
  }
}

if {![info exists ::env(CHECK_LAYOUT)] || !$::env(CHECK_LAYOUT)} {
  puts "aoa check: $failures failures"
  exit [expr {$failures > 0}]
}

# MACROS
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    incr bad_macros
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr bad_macros
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
    incr bad_macros
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned ([$inst getOrient]), which puts its M4 pins across their tracks"
    incr bad_macros
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
        incr bad_macros
      }
    }
  }
}
if {[llength $macros] == 0} {
  fail "no macros in the design"
} elseif {$bad_macros == 0} {
  pass "[llength $macros] macros placed inside the core, on the grid, upright or mirrored, apart"
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$unconnected < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not on their supply net"
} else {
  pass "every supply pin is on its supply net"
}

# GRID
# The grid is traced where every cell stands on a row, at the floorplan or after legalizing.
if {$::env(CHECK_GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "$net grid: $message"
    } else {
      pass "$net grid reaches every shape and instance"
    }
  }
}

# LEGAL PLACEMENT
if {$::env(CHECK_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
  } else {
    pass "placement is legal"
  }
}

puts "aoa check: $failures failures"
exit [expr {$failures > 0}]
