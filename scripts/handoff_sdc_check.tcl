# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
set block $::env(CHECK_BLOCK)
link_design $block
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The lines between the two marks hold every message of reading the file.
puts "$block handoff: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "$block handoff: read"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
