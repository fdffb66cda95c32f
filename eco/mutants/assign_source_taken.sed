# aoa_seq_assign.sv
# an eigenvector can be given to a second path slot
s/ \&\& !source_taken\[source_slot\]//
