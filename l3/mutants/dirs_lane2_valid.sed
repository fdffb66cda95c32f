# aoa_jacobi.sv
# lane 2 is marked valid with the issue of lanes 0 and 1
# equivalent: a lane's valid only runs down its own valid pipeline to out_valid, which nothing reads
s/assign lane_valid     = {rot_act, iss_act, iss_act};/assign lane_valid     = {iss_act, iss_act, iss_act};/
