# aoa.sv
s/|| mat_rd || vsnap_rd || rst)/|| mat_rd || covar_busy || rst)/
