# WEST INPUTS
set west_inputs [get_ports {w_job_tdata[*] w_job_tuser[*] w_job_tlast w_job_tvalid w_res_tdata[*] w_res_tuser[*] w_res_tlast w_res_tvalid}]
set_input_delay {*}$outside -max $port_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# WEST OUTPUTS
set west_outputs [get_ports {w_job_tready w_res_tready}]
set_output_delay {*}$outside -max $port_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
