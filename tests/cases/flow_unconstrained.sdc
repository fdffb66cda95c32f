# The layout constraints without the south ports, so that the reset, strap and scan ports
# have no delay.
create_clock -name clk -period 1176.47 [get_ports clk]
source constraints/aoa_environment.sdc
source constraints/aoa_west.sdc
source constraints/aoa_east.sdc
