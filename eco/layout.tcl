source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# HOLD ALLOWANCE FOR WIRES
set_timing_derate -early -data -net_delay $::env(HOLD_WIRE_DERATE)

# PARASITICS
read_spef $::env(RESULTS_DIR)/6_0_routed.spef
set report_dir $::env(REPORTS_DIR)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(ECO_STAGE)
set prefix eco_$::stage

# START STATE
set before {}
set untouchable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    dict set untouchable [$inst getName] 1
  }
}

# EDIT SESSION
# The fillers go first, so that new cells find room.
remove_fillers
global_route -start_incremental

# PATCH
set patch {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend patch $line
  }
}
close $handle
puts "aoa $::stage: [llength $patch] patch lines from $::env(ECO_PATCH)"

# NET REFERENCES
# n: a net of the patch, q: an output pin of a cell that stays, p: an input port, e: a net that
# stays under its name, c: a constant. Every net whose pins change is remembered for routing.
set touched {}
set new_nets {}
set new_insts {}
set counter 0

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# A net of the patch keeps its name there; others are numbered apart.
proc new_net {{name ""}} {
  if {$name eq ""} {
    set name "${::prefix}_net_x$::counter"
    incr ::counter
  }
  return [odb::dbNet_create $::block $name]
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB)} [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# An input port is read behind its port and hold buffers, as the other loads read it.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
}

proc resolve {ref} {
  if {[dict exists $::new_nets $ref]} {
    return [dict get $::new_nets $ref]
  }
  set kind [string range $ref 0 1]
  set name [string range $ref 2 end]
  switch -- $kind {
    n: {
      set net [new_net [expr {[regexp "^${::prefix}_net_\\d+\$" $name] ? $name : ""}]]
    }
    q: {
      set slash [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $ref"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
    }
    p: {
      set net [port_net $name]
    }
    e: {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "the layout has no net $name"
      }
    }
    c: {
      # A constant gets a tie cell of its own for each load, as synthesis gives them.
      return [list tie $name]
    }
    default {
      error "bad reference $ref"
    }
  }
  dict set ::new_nets $ref $net
  return $net
}

proc tie_net {value} {
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $::block $master "${::prefix}_tie_$::counter"]
  incr ::counter
  set net [new_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::new_insts $inst
  dict set ::group [$inst getName] logic
  return $net
}

proc hook {iterm ref} {
  set net [resolve $ref]
  if {[lindex $net 0] eq "tie"} {
    set net [tie_net [lindex $net 1]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# NEW LOGIC
set group {}
foreach line $patch {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master_name kind connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  foreach {pin ref} $connections {
    hook [$inst findITerm $pin] $ref
  }
  lappend new_insts $inst
  dict set group $name $kind
}

# NEW REGISTERS
# Scan flops of the same drive, as the scan swap makes them. Clock, scan enable and chain are
# joined once they have a place.
set new_registers {}
foreach line $patch {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - name master_name d_ref clock_ref q_ref
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "register $name has no scan twin ($master_name)"
  }
  set inst [odb::dbInst_create $block [$db findMaster "SDFH${drive}_ASAP7_75t_$vt"] $name]
  if {$inst eq "NULL"} {
    error "register $name exists already"
  }
  hook [$inst findITerm D] $d_ref
  hook [$inst findITerm QN] $q_ref
  lappend new_insts $inst
  lappend new_registers [list $inst $clock_ref]
  dict set group $name logic
}

# CHANGED ROOTS
# Each changed register input, macro input or output port leaves its old cone for the new one.
set old_nets {block {} logic {}}
foreach line $patch {
  switch -- [lindex $line 0] {
    root {
      lassign $line - name pin ref kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name"
      }
      dict lappend old_nets $kind [hook [$inst findITerm $pin] $ref]
    }
    port {
      lassign $line - name ref
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      touch $old
      $bterm disconnect
      set net [resolve $ref]
      if {[lindex $net 0] eq "tie"} {
        set net [tie_net [lindex $net 1]]
      }
      $bterm connect $net
      touch $net
      dict lappend old_nets logic $old
    }
  }
}

# REMOVED REGISTERS
# The chain closes over the removed flop.
set removed {}
foreach line $patch {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  if {[llength [$scan_out getBTerms]] > 0} {
    error "[$inst getName] ends a chain, and the ECO moves no chain end"
  }
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
      dict lappend old_nets logic $net
    }
  }
  lappend removed [list [$inst getName] [$inst getLocation] logic]
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# A cell goes once none of its outputs has a load, and its inputs' drivers are looked at next.
# Registers, clock gates, macros and spares stay whatever they drive.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

# Nets are kept by name, since a net can be destroyed while it waits.
set stacks {}
foreach kind {block logic} {
  dict set stacks $kind {}
  foreach net [dict get $old_nets $kind] {
    if {$net ne "NULL"} {
      dict lappend stacks $kind [$net getName]
    }
  }
}
foreach kind {block logic} {
  set stack [dict get $stacks $kind]
  while {[llength $stack] > 0} {
    set net [$block findNet [lindex $stack end]]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![removable $inst]} {
        continue
      }
      set outputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
          continue
        }
        touch $pin_net
        if {[$pin isInputSignal]} {
          lappend stack [$pin_net getName]
        } else {
          lappend outputs $pin_net
        }
      }
      lappend removed [list [$inst getName] [$inst getLocation] $kind]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          dict unset ::touched [$output getName]
          odb::dbNet_destroy $output
        }
      }
      break
    }
  }
}
puts "aoa $::stage: [llength $new_insts] cells added, [llength $removed] removed"

# PLACES OF THE NEW CELLS
# The old cone of a block had its place for a reason, so the new one starts from the middle of
# the old one's cells; the rest starts from the cells it joins. Each new cell then goes to the
# mean place of its neighbours a few dozen times, nets of more than 40 pins left out.
set removed_block_xs {}
set removed_block_ys {}
foreach entry $removed {
  lassign $entry name location kind
  if {$kind eq "block"} {
    lappend removed_block_xs [lindex $location 0]
    lappend removed_block_ys [lindex $location 1]
  }
}
set removed_block_count [llength $removed_block_xs]
set removed_block_x [expr {$removed_block_count ? [tcl::mathop::+ {*}$removed_block_xs] : 0.0}]
set removed_block_y [expr {$removed_block_count ? [tcl::mathop::+ {*}$removed_block_ys] : 0.0}]

set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set neighbours {}
set anchors {}
foreach inst $new_insts {
  set name [$inst getName]
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed 0
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $is_new $other_name]} {
        lappend movable $other_name
      } else {
        lassign [$other_inst getLocation] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed
      }
    }
  }
  dict set neighbours $name $movable
  dict set anchors $name [list $fixed_x $fixed_y $fixed]
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name anchor} $anchors {
  lassign $anchor x y n
  if {$n > 0} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count $n
  }
}
set logic_centre [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
set block_centre $logic_centre
if {$removed_block_count > 0} {
  set block_centre [list [expr {$removed_block_x / $removed_block_count}] [expr {$removed_block_y / $removed_block_count}]]
}
set position {}
foreach inst $new_insts {
  set name [$inst getName]
  lassign [dict get $anchors $name] x y n
  if {$n > 0 && [dict get $group $name] ne "block"} {
    dict set position $name [list [expr {$x / $n}] [expr {$y / $n}]]
  } else {
    dict set position $name [expr {[dict get $group $name] eq "block" ? $block_centre : $logic_centre}]
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name movable} $neighbours {
    lassign [dict get $anchors $name] x y n
    foreach other $movable {
      lassign [dict get $position $other] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr n
    }
    if {$n == 0} {
      dict set next $name [dict get $position $name]
    } else {
      dict set next $name [list [expr {$x / $n}] [expr {$y / $n}]]
    }
  }
  set position $next
}

# SPREAD
# The mean places pull each group into a clump. Each group therefore takes free room, four times
# its own width of it, and is laid onto that room by halving both in turn along the longer side,
# so that the cells keep their order and fill the room evenly. A block takes the room where the
# middle of its old cells stood, and grows it where that is too little; the rest grows room
# around its clump.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
proc occupy {x0 y0 x1 y1} {
  for {set y [expr {$y0 - ($y0 % $::row_height)}]} {$y < $y1} {incr y $::row_height} {
    if {[dict exists $::rows $y]} {
      dict lappend ::occupied $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free pieces of the given width in a window, each given by its lower left corner.
proc free_room {x0 y0 x1 y1 width} {
  set pieces {}
  dict for {y row} $::rows {
    if {$y < $y0 || $y + $::row_height > $y1} {
      continue
    }
    lassign $row row_x0 row_x1 site
    set low [expr {max($x0, $row_x0)}]
    set high [expr {min($x1, $row_x1)}]
    set taken [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
    lappend taken [list $high $high]
    foreach interval $taken {
      lassign $interval start end
      if {$end <= $low} {
        continue
      }
      set gap_end [expr {min($start, $high)}]
      set x [expr {$row_x0 + ($low - $row_x0 + $site - 1) / $site * $site}]
      while {$x + $width <= $gap_end} {
        lappend pieces [list $x $y]
        incr x $width
      }
      set low [expr {max($low, $end)}]
      if {$low >= $high} {
        break
      }
    }
  }
  return $pieces
}

proc lay {cells pieces} {
  set count [llength $cells]
  if {$count == 0} {
    return {}
  }
  if {[llength $pieces] == 0} {
    return [lmap cell $cells {list [lindex $cell 0] [expr {round([lindex $cell 1])}] [expr {round([lindex $cell 2])}]}]
  }
  if {$count == 1 || [llength $pieces] == 1} {
    set piece [lindex $pieces [expr {[llength $pieces] / 2}]]
    return [lmap cell $cells {list [lindex $cell 0] {*}$piece}]
  }
  set xs [lmap piece $pieces {lindex $piece 0}]
  set ys [lmap piece $pieces {lindex $piece 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set cells [lsort -real -index [expr {$axis + 1}] $cells]
  set pieces [lsort -integer -index $axis $pieces]
  set half [expr {$count / 2}]
  set split [expr {round(double([llength $pieces]) * $half / $count)}]
  return [concat [lay [lrange $cells 0 [expr {$half - 1}]] [lrange $pieces 0 [expr {$split - 1}]]] \
    [lay [lrange $cells $half end] [lrange $pieces $split end]]]
}

set room_share 4
foreach kind {block logic} {
  set cells {}
  set width 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict get $group $name] ne $kind} {
      continue
    }
    lassign [dict get $position $name] x y
    lappend cells [list $name $x $y]
    incr width [[$inst getMaster] getWidth]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $cells] == 0} {
    continue
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set half_x [expr {5 * $dbu}]
  set half_y [expr {5 * $dbu}]
  if {$kind eq "block" && [llength $removed_block_xs] > 10} {
    # the middle 80% of the old block's cells in each direction
    set xs [lsort -integer $removed_block_xs]
    set ys [lsort -integer $removed_block_ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - $low}]
    set centre_x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2.0}]
    set centre_y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]
    set half_x [expr {([lindex $xs $high] - [lindex $xs $low]) / 2.0}]
    set half_y [expr {([lindex $ys $high] - [lindex $ys $low]) / 2.0}]
  }
  set piece [expr {max(1, $width / [llength $cells])}]
  while {1} {
    set pieces [free_room [expr {round($centre_x - $half_x)}] [expr {round($centre_y - $half_y)}] \
      [expr {round($centre_x + $half_x)}] [expr {round($centre_y + $half_y)}] $piece]
    if {[llength $pieces] * $piece >= $room_share * $width || $half_x > 150 * $dbu} {
      break
    }
    set half_x [expr {$half_x * 1.1}]
    set half_y [expr {$half_y * 1.1}]
  }
  puts [format "aoa $::stage: %d %s cells spread over %.1f x %.1f um around (%.1f, %.1f), %.0f%% of the free room" \
    [llength $cells] $kind [expr {2.0 * $half_x / $dbu}] [expr {2.0 * $half_y / $dbu}] [expr {$centre_x / $dbu}] \
    [expr {$centre_y / $dbu}] [expr {100.0 * $width / max(1, [llength $pieces] * $piece)}]]
  foreach spot [lay $cells $pieces] {
    lassign $spot name x y
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set position $name [list $x $y]
    occupy $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]
  }
}

# SPARE GATES
# A new gate outside a block whose cell, drive included, a free spare of the sequencer has,
# within 10 um of the place it would take, is built from that spare instead. The spare keeps
# its name, place and dont_touch, so it is never sized. On a trial program, spares of another
# drive put 136 ps on the worst path of the program ROM.
set spare_kinds {NAND2 nand NOR2 nor INV inv BUF buf AO22 mux}
set free_spares {}
set spare_masters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_seq_\d+_(nand|nor|inv|buf|mux)\d*$} [$inst getName] -> kind]} {
    continue
  }
  dict set spare_masters $kind [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares $kind $inst
  }
}
set spare_reach [expr {10.0 * $dbu}]
set spares_used {}
set kept_insts {}
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  set function [regsub {(x[0-9]+f?|xp[0-9]+)_ASAP7_75t_.*$} $master_name ""]
  if {[dict get $group [$inst getName]] eq "block" || ![dict exists $spare_kinds $function]
      || ![dict exists $free_spares [dict get $spare_kinds $function]]
      || [regsub {_ASAP7_75t_.*$} $master_name ""] ne [regsub {_ASAP7_75t_.*$} [dict get $spare_masters [dict get $spare_kinds $function]] ""]} {
    lappend kept_insts $inst
    continue
  }
  set kind [dict get $spare_kinds $function]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach spare [dict get $free_spares $kind] {
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $spare_reach && ($best eq "" || $distance < $best_distance)} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend kept_insts $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set spare_pin [$best findITerm [[$iterm getMTerm] getName]]
    set tie [$spare_pin getNet]
    if {$tie ne "NULL"} {
      $spare_pin disconnect
      touch $tie
    }
    $iterm disconnect
    $spare_pin connect $net
  }
  $best setDoNotTouch 1
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  lappend spares_used [list [$inst getName] [$best getName]]
  dict set group [$best getName] [dict get $group [$inst getName]]
  odb::dbInst_destroy $inst
}
set new_insts $kept_insts
puts "aoa $::stage: [llength $spares_used] new gates built from spares"

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new flop takes the leaf of its own gated subtree nearest to it, and goes into the chain
# after the nearest flop of that subtree whose output feeds the next flop of a chain, so that no
# chain gains a crossing between subtrees and no chain end moves.
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr registers
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[clock_leaves $out]
      }
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}

proc next_flop {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# CHAIN LENGTHS
# The chains must stay within 40 flops of each other (the floorplan check allows 2%, 43 at this
# size), so a new flop goes only into a chain with room. Each chain is traced from its scan_in
# through the flops' SI pins and any buffers or inverters on the way.
proc next_scan_flop {net depth} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  if {$depth >= 20} {
    return ""
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [string match INVx* [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] - chain]} {
    continue
  }
  set length 0
  set flop [next_scan_flop [$bterm getNet] 0]
  while {$flop ne "" && ![dict exists $chain_of [$flop getName]]} {
    dict set chain_of [$flop getName] $chain
    incr length
    set flop [next_scan_flop [[$flop findITerm QN] getNet] 0]
  }
  dict set chain_length $chain $length
}
if {[dict size $chain_length] == 0} {
  error "no scan chain found from the scan_in ports"
}
set chain_room 40
puts "aoa $::stage: chains of [join [lsort -integer [dict values $chain_length]] {, }] flops before the ECO"

proc chain_has_room {flop} {
  set name [$flop getName]
  if {![dict exists $::chain_of $name]} {
    return 0
  }
  set shortest [tcl::mathfunc::min {*}[dict values $::chain_length]]
  return [expr {[dict get $::chain_length [dict get $::chain_of $name]] < $shortest + $::chain_room}]
}

# The item of {item x y} entries nearest to (x, y) in Manhattan distance, the first one on a tie,
# or "" for an empty list.
proc nearest {places x y} {
  set best ""
  foreach place $places {
    lassign $place item item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

set clocked {}
foreach entry $new_registers {
  lappend clocked [list {*}$entry CLK 1]
}
foreach line $patch {
  if {[lindex $line 0] eq "clock"} {
    lassign $line - name pin clock_ref
    set inst [$block findInst $name]
    set old [[$inst findITerm $pin] getNet]
    touch $old
    [$inst findITerm $pin] disconnect
    lappend clocked [list $inst $clock_ref $pin 0]
  }
}
set leaves_by_root {}
foreach entry $clocked {
  lassign $entry inst clock_ref pin stitch
  if {[string match q:* $clock_ref]} {
    set root_net [resolve $clock_ref]
  } else {
    set root_net [[$block findBTerm [string range $clock_ref 2 end]] getNet]
  }
  set root_name [$root_net getName]
  if {![dict exists $leaves_by_root $root_name]} {
    set leaves [clock_leaves $root_net]
    if {[llength $leaves] == 0} {
      error "no register leaf below $root_name"
    }
    set leaf_places {}
    foreach leaf $leaves {
      lappend leaf_places [list $leaf {*}[driver_place $leaf]]
    }
    set flops {}
    foreach leaf $leaves {
      foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$flop getMaster] getName]] && [next_flop $flop] ne ""} {
          lappend flops $flop
        }
      }
    }
    dict set leaves_by_root $root_name [list $leaf_places $flops]
  }
  lassign [dict get $leaves_by_root $root_name] leaf_places flops
  lassign [$inst getLocation] x y

  set best [nearest $leaf_places $x $y]
  [$inst findITerm $pin] connect $best
  touch $best
  if {!$stitch} {
    puts [format "aoa $::stage: %s/%s now on %s" [$inst getName] $pin [$best getName]]
    continue
  }

  set flop_places {}
  foreach flop $flops {
    if {[chain_has_room $flop]} {
      lappend flop_places [list $flop {*}[$flop getLocation]]
    }
  }
  set before_flop [nearest $flop_places $x $y]
  if {$before_flop eq ""} {
    error "no chain of the subtree of [$inst getName] has room for another flop"
  }
  set chain [dict get $chain_of [$before_flop getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  set successor [next_flop $before_flop]
  set link [[$before_flop findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$before_flop findITerm SE] getNet]
  touch $link
  touch [[$inst findITerm SE] getNet]
  dict set leaves_by_root $root_name [list $leaf_places [concat $flops [list $inst]]]
  puts [format "aoa $::stage: %s on %s, chained after %s in chain %d" [$inst getName] [$best getName] \
    [$before_flop getName] $chain]
}
puts "aoa $::stage: chains of [join [lsort -integer [dict values $chain_length]] {, }] flops after the ECO"

# LEGALIZATION
# Every cell of the start stays locked, so only new cells move.

proc lock_start {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize {} {
  set locked [lock_start]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The spread keeps order but not wire length. On a trial program it left 13,500 of overflow at
# the incremental global route and 1,405 faults after three detailed routes. Global placement of
# the new cells alone, the start's cells fixed, with room for routes and a site kept free on each
# side, brought the overflow to 53 and routed clean.
set new_names [lmap inst $new_insts {$inst getName}]
set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
set locked [lock_start]
global_placement -incremental -routability_driven -density 0.7
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize

# WIRES OF THE CHANGED NETS
# Every net that gained or lost a pin, or joins a new, resized or moved cell, loses its wires and
# is routed again. The places are then taken as the start of the next round.
proc snapshot {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}

proc reroute {state} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"
        || ([dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set count 0
  dict for {name -} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::all_touched $name 1
    incr count
  }
  set ::touched {}
  global_route -end_incremental

  # A route that ends with faults goes on from its wires, twice at most.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::report_dir/6_0_${::stage}_drc.rpt -verbose 1
    set handle [open $::report_dir/6_0_${::stage}_drc.rpt]
    set faults [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "aoa $::stage: detailed route call $call left $faults faults"
    if {$faults == 0} {
      break
    }
  }
  if {$faults > 0} {
    error "the route of the changed nets ends with $faults faults, see $::report_dir/6_0_${::stage}_drc.rpt"
  }
  return $count
}
set all_touched {}
set start_state {}
dict for {name entry} $before {
  dict set start_state $name [lrange $entry 0 1]
}
puts "aoa $::stage: [reroute $start_state] nets routed again"

# REPAIR
# On wires extracted from the new route. Extraction reaches the timer only through a SPEF file.
# The start's cells are locked and kept from sizing, so that only new cells change, and buffers
# go where the new paths need them.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -digits 1 -format full_clock_expanded
  report_checks -path_delay max -digits 1 -format full_clock_expanded
}
define_process_corner -ext_model_index 0 X
extract 6_0_${::stage}_routed

# Nets that the change did not reach are kept as they are too, so that repair stays on the
# changed paths. Without that, hold repair padded narrow but met ends in the covariance and
# the ingress.
set placed_state [snapshot]
set locked [lock_start]
foreach inst $locked {
  $inst setDoNotTouch 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $all_touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {![dict exists $untouchable [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
puts "aoa $::stage: [reroute $placed_state] nets routed again after repair, [dict size $all_touched] in all"
extract 6_0_${::stage}_repaired

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHANGES
set added {}
set moved {}
set resized {}
set new_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set handle [open $report_dir/6_0_${::stage}_removed.txt w]
foreach entry $removed {
  puts $handle [lindex $entry 0]
}
close $handle
foreach {file names} [list added $added moved $moved resized $resized] {
  set handle [open $report_dir/6_0_${::stage}_$file.txt w]
  puts $handle [join $names \n]
  close $handle
}
set handle [open $report_dir/6_0_${::stage}_spares.txt w]
foreach entry $spares_used {
  puts $handle [join $entry \t]
}
close $handle
set handle [open $report_dir/6_0_${::stage}_nets.txt w]
puts $handle [join [dict keys $all_touched] \n]
close $handle

# PLACES AGAINST THE DROP
# The worst static drop of release 1.1 on VSS, at (78.4, 129.6) um.
set hot_x [expr {78.4 * $dbu}]
set hot_y [expr {129.6 * $dbu}]
set nearest ""
set x_min ""
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $hot_x, $y - $hot_y) / $dbu}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
  }
  if {$x_min eq ""} {
    lassign [list $x $y $x $y] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}

set summary [open $report_dir/6_0_${::stage}_summary.txt w]
foreach {label value} [list \
  "cells added" [llength $added] \
  "cells removed" [llength $removed] \
  "cells moved" [llength $moved] \
  "cells resized" [llength $resized] \
  "spare gates used" [llength $spares_used] \
  "nets routed again" [dict size $all_touched]] {
  puts $summary [format "%-20s %d" $label $value]
}
if {$nearest ne ""} {
  puts $summary [format "new cells in x %.1f to %.1f um, y %.1f to %.1f um, nearest %.1f um from the drop at (78.4, 129.6)" \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] \
    [expr {double($y_max) / $dbu}] $nearest]
}
close $summary
puts [exec cat $report_dir/6_0_${::stage}_summary.txt]

# TOUCHED PATHS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set new_cells [get_cells -quiet [lmap name $added {string map {\\ ""} $name}]]
report_checks -path_delay max -through $new_cells -digits 1 -format full_clock_expanded > $report_dir/6_0_${::stage}_setup.txt
report_checks -path_delay min -through $new_cells -digits 1 -format full_clock_expanded > $report_dir/6_0_${::stage}_hold.txt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
