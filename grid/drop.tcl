# DESIGN
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(DROP_NET)
set out $::env(DROP_OUT)

# LAYER RESISTANCES
# The kit's figures in ohms a square or a cut.
foreach {layer ohms} $::env(DROP_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# SUPPLIES
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(DROP_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# INSTANCE POWER
# The workload's power of each instance at TT, and the SRAMs' fixed figure on top.
set macro_watts {}
foreach {master milliwatts} $::env(DROP_MACRO_MW) {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}
# The table names instances without the DEF's escapes.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(DROP_POWER)]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "drop: $::env(DROP_POWER) is not a power table"
}
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {![dict exists $by_name $name]} {
    error "drop: no instance $name in the layout"
  }
  set inst [dict get $by_name $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $handle
puts [format "drop: %d instances, %.3f mW" $count [expr {$total * 1e3}]]

# WHAT-IF STRAPS
# DROP_STRAPS gives a net and the M6 straps to be joined to M9, as the grid ECO does.
if {[info exists ::env(DROP_STRAPS)] && $::env(DROP_STRAPS) ne ""} {
  source [file dirname [info script]]/add_straps.tcl
  add_supply_straps [lindex $::env(DROP_STRAPS) 0] [lrange $::env(DROP_STRAPS) 1 end]
}

# SOLVE
# The M9 pins feed the net.
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
if {[info exists ::env(DROP_SPICE)] && $::env(DROP_SPICE)} {
  write_pg_spice -net $net_name $out/$net_name.sp
}
