# CLOCK
create_clock -name clk -period 1176.47 [get_ports clk]

# MODE
# scan_en is left free, so that the models carry its setup and hold arcs for the integrating
# design's own scan-enable tree.

# ENVIRONMENT
# The functional environment is read without its set_driving_cell lines. The model writer counts
# the clock port's driver into every arc (about 25 ps), so the views are written with ideal edges
# at the ports and the integrating design adds its own drivers.
set environment_file [open constraints/aoa_environment.sdc]
set environment [read $environment_file]
close $environment_file
eval [join [lsearch -all -inline -not -regexp [split $environment "\n"] {^\s*set_driving_cell\M}] "\n"]

source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
source constraints/aoa_south.sdc
