# aoa_seq_assign.sv
# the pairing starts from slot 0 for every path slot
# equivalent: every one of the first npaths passes finds a free path slot and a free eigenvector, so each path slot is assigned before its beat, and a zero slot's rank ignores the pairing
s/assigned     <= 8'b11_10_01_00;/assigned     <= 8'b00_00_00_00;/
