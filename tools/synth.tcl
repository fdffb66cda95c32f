# SETTINGS
set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units. The macros have a
# typical view only, and it is read last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_RTL)

# HIERARCHY
# The units stay modules, so that every cell keeps its unit in its name.
set_keep_hierarchy $::env(SYNTH_KEEP)

# TIES
set_tie_cells -per_port

# REGISTERS
# Registers keep their names and stored polarity, and equal or constant ones stay, so that the
# register-level checks and the scan swap find every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Instantiated gates stay, the always-enabled ones only under dont_touch.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/aoa.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
