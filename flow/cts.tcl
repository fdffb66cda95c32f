# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M6. The platform estimates clock wires at about 51 ohm/um, where
# M5 has 19, which would overbuild the tree.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the registers that
# talk to them. Their clock pins leave the clock nets here and join the register tree's leaves
# once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::aoa_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [get_lib_pins -quiet [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} {
      continue
    }
    lappend ::aoa_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "aoa cts: [llength $::aoa_macro_clock_pins] macro clock pins taken off the clock nets"

# CLOCK GATES AT THEIR UNITS
# Each unit gate stands at the centre of the registers it clocks, so that its tree starts in
# the middle of its unit.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  puts [format "aoa cts: %s moved from %.1f %.1f to the centre of its %d sinks at %.1f %.1f" \
    [$inst getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
detailed_placement
