# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan shift and the capture cycles between shifts run on the test clock. scan_en is left free, so
# that it is timed like every other input into the scan multiplexers and the test enables of the
# clock gates, and both the chain paths and the functional paths are timed at this period.

source constraints/aoa_environment.sdc
source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
source constraints/aoa_south.sdc
