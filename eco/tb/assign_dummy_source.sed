# aoa_seq_assign.sv
# the eigenvector of a zero slot can be given to a path
s/ \&\& !dummy\[source_slot\]//
