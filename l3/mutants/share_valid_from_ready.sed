# aoa_jacobi.sv
# the angle unit's input takes a sequencer request on ready in place of valid
# equivalent: the branch is reached only with cmp_valid_q low, where ready equals valid
s/end else if (seq_vec_valid) begin/end else if (seq_vec_ready) begin/
