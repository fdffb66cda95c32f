# DESIGN
# The sign-off's power setup at the typical corner: its Liberty files (its SRAM views among
# them), the final DEF, its extracted wires, its port loads and drivers, then the workload's
# activity on every pin.
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)

# The activity file fills an array in a namespace of its own and sets each pin from it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_parasitic_annotation

# POWER
puts "aoa power: [llength [get_cells *]] instances"
report_power -digits 6

# CLOCK NETWORK
# The power setup defines no clock, so report_power counts the tree as logic. No clock is added:
# with the mode's clock the read outputs of the fakeram_256x128 lost their workload activity
# (its view times them from the clock by combinational arcs), and set_sense did not stop that.
# The tree is walked from the clock port instead, through buffers, inverters and clock gates,
# and its cells are reported one by one.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(POWER_CLOCK_PORT)]
if {$clock_port eq "NULL"} {
  error "no port $::env(POWER_CLOCK_PORT)"
}
set tree {}
set nets [list [$clock_port getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || [dict exists $tree $name]} {
      continue
    }
    if {![string match ICG* $master] && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      continue
    }
    dict set tree $name 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {[dict size $tree] == 0} {
  error "no clock tree below $::env(POWER_CLOCK_PORT)"
}
puts "aoa power: clock network [dict size $tree] instances"
report_power -instances [get_cells [dict keys $tree]] -digits 6
puts "aoa power: end of clock network"
