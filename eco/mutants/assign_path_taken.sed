# aoa_seq_assign.sv
# a path slot can be given a second eigenvector
s/ \&\& !path_taken\[path_slot\]//
