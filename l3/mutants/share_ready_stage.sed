# aoa_jacobi.sv
# ready looks at the select stage, one cycle ahead of the angle unit's input
s/assign seq_vec_ready = seq_vec_valid \&\& !cmp_valid_q;/assign seq_vec_ready = seq_vec_valid \&\& !sel_valid_q;/
