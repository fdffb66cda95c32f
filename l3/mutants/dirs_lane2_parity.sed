# aoa_jacobi.sv
# lane 2 looks up its direction bank with the issue tag's round parity
s/assign lane_parity\[2\] = pass\[0\] ^ ctl.rot_tag;/assign lane_parity[2] = pass[0] ^ ctl.iss_tag;/
