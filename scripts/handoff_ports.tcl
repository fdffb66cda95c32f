# DESIGN
# The hand-off netlist with its SPEF, under the constraints that the views are written from.
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_BLOCK)
set corner $::env(PORT_CORNER)
set out $::env(PORT_DIR)

set ::clock_tree_built 1
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)

# PORT TIMING
source flow/port_timing.tcl
