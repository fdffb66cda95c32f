# CLOCK
create_clock -name clk -period 1176.47 [get_ports clk]

# MODE
# The layout steps see the functional clock with scan_en left free, so that scan_en gets a
# buffer tree and the shift paths into the scan inputs get hold repair. Sign-off holds scan_en
# in each mode by case analysis.

source constraints/aoa_environment.sdc
source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
source constraints/aoa_south.sdc
