# aoa_seq.sv
# m requests are counted as picks and the picks are lost
s/pick_valid    <= word.op == OP_VEC \&\& word.r1\[4:3\] == VEC_PICK;/pick_valid    <= word.op == OP_VEC \&\& word.r1[4:3] == VEC_M;/
