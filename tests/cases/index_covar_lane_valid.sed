# aoa_covar.sv
# aoa_covar_lane: valid step at row 18
s/(mac_valid \&\& !((lane == 3) \&\& (mac_addr == 6'(STEPS - 1)))),/(mac_valid),/
