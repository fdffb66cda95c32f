# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_def $::env(SCAN_DEF)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# WORST PATHS FROM SCAN_EN
set corner $::env(SCAN_CORNER)
set out [open $::env(SCAN_OUT) w]
puts $out "corner\tcheck\tslack_ps\tendpoint"
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "scan_en has no $check path at $corner"
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%s\t%.1f\t%s" $corner $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $out
