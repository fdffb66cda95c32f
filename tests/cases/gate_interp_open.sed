# aoa.sv
s/(interp_busy || job_start || mat_wr || /(1'b1 || /
