# CLOCK
create_clock -name clk -period 1176.47 [get_ports clk]

# MODE
# Scan shift is off in normal operation, so the scan multiplexers and the test enables of the
# clock gates hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/aoa_environment.sdc
source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
source constraints/aoa_south.sdc
