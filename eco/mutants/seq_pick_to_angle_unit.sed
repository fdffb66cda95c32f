# aoa_seq.sv
# picks also go to the angle unit as requests
s/request_valid <= word.op == OP_VEC \&\& word.r1\[4:3\] != VEC_PICK;/request_valid <= word.op == OP_VEC;/
