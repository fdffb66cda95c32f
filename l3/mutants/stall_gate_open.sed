# aoa.sv
# the sequencer's clock keeps running while its request waits
s/assign seq_run   = (seq_busy \&\& !seq_stall) || jacobi_done || rst;/assign seq_run   = seq_busy || jacobi_done || rst;/
