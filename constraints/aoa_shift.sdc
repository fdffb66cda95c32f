# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan shift holds the scan multiplexers on the chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/aoa_environment.sdc
source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
source constraints/aoa_south.sdc
