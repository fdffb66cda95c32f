# aoa_seq_assign.sv
# the eigenvector of a zero slot can be given to a path
# miss: changes a beat only in a pass whose free keys are all zero, and no job with such a pass is known
s/ \&\& !dummy\[source_slot\]//
