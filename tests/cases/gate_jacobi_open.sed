# aoa.sv
s/(jacobi_busy || load_valid || seq_busy || rst)/(jacobi_busy || load_valid || 1'b1 || rst)/
