# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PHYSICAL CELLS
# Taps, fill and decaps have neither a Liberty cell nor a signal pin. Tie cells are logic and
# stay in both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr placed
  }
}
set block $::env(HANDOFF_BLOCK)
puts "$block handoff: $placed physical cells of [llength $physical] masters left out of $block.v"

# NETLISTS
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$block.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${block}_physical.v
