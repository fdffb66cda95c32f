# aoa_seq_assign.sv
# the kept entry is carried into the next pass
/end else if (pass_end) begin/,/end else if (take) begin/s/best_valid <= 1'b0;/best_valid <= 1'b1;/
