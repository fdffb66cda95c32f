# PORT BUFFERS
# Timing-driven global placement may take out the buffer that the flow puts on a port, which
# leaves the port on logic. Every signal port gets a buffer of its own back here, and the port
# buffers are kept out of later repair, which would take them out again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Places a new buffer at the port's pin, pulled inside the core; detailed placement legalizes it.
proc place_at_port {inst bterm core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set name [$bterm getName]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  # An input is buffered when its net reaches buffers alone, an output when one buffer drives it.
  set buffered 1
  foreach iterm $iterms {
    if {[$bterm getIoType] eq "INPUT" ? ![is_buffer [$iterm getInst]] \
        : [$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    foreach iterm $iterms {
      if {[is_buffer [$iterm getInst]]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
    continue
  }

  # The logic moves to a new net behind the buffer, and the port keeps the buffer alone.
  regsub -all {[][]} $name _ stem
  set inner [odb::dbNet_create $block ${stem}_port]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}_port_buffer]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  place_at_port $buffer $bterm $core
  $buffer setDoNotTouch 1
  incr added
  puts "aoa ports: $name had no buffer of its own, [$buffer getName] added"
}
puts "aoa ports: $added port buffers added, $kept kept"
