# The layout constraints and one delay on a port that the block does not have.
source constraints/aoa_flow.sdc
set_input_delay 0 -clock clk [get_ports w_job_tkeep*]
