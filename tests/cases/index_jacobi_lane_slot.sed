# aoa_jacobi.sv
# aoa_jacobi: direction banks looked up at slot 9
s/assign lane_slot   = ctl.iss_slot;/assign lane_slot   = ctl.iss_slot + 4'd1;/
