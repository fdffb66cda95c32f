# aoa_jacobi.sv
# a sequencer request wins the angle unit's input over an eigensolver pass
s/^    if (cmp_valid_q) begin$/    if (cmp_valid_q \&\& !seq_vec_valid) begin/
