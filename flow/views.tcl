# DESIGN
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# PARASITICS
# A routed design is timed from its extracted SPEF behind the built clock tree. A placed one
# gets wires estimated from the placement and ideal clocks, and its views are estimates.
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(VIEW_ESTIMATE_SPEF) ne ""} {
    estimate_parasitics -placement -spef_file $::env(VIEW_ESTIMATE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_sdc $::env(VIEW_SDC)

# TIMING MODEL
set block $::env(VIEW_BLOCK)
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib

# ABSTRACT
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef $out/$block.lef
}

# PORT TIMING
source flow/port_timing.tcl
