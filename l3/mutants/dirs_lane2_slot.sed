# aoa_jacobi.sv
# lane 2 looks up its direction bank at the issue slot
s/assign lane_slot\[2\]   = ctl.rot_slot;/assign lane_slot[2]   = ctl.iss_slot;/
