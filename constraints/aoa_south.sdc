# RESET AND STRAP
# inst_id is a static strap, but it is timed like every other input because nothing proves
# that the logic behind it may take more than one cycle.
set south_inputs [get_ports {rst_n inst_id[*]}]
set_input_delay {*}$outside -max $port_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
