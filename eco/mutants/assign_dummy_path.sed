# aoa_seq_assign.sv
# a zero slot can be given an eigenvector
# miss: changes a beat only in a pass whose free keys are all zero and whose zero entry lies off the diagonal; no job at the ports with such a pass is known
s/!dummy\[path_slot\] \&\& //
