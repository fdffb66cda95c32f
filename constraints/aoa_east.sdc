# EAST OUTPUTS
set east_outputs [get_ports {e_job_tdata[*] e_job_tuser[*] e_job_tlast e_job_tvalid e_res_tdata[*] e_res_tuser[*] e_res_tlast e_res_tvalid}]
set_output_delay {*}$outside -max $port_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# EAST INPUTS
set east_inputs [get_ports {e_job_tready e_res_tready}]
set_input_delay {*}$outside -max $port_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
