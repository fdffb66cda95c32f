# aoa.sv
s/(covar_busy || job_start || rst)/(covar_busy || job_start || rst || results_sent != 32'd0)/
