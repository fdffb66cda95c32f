# aoa_seq_assign.sv
# a kept zero key is ranked by its exponent
s/if (kept\[24:0\] == '0) begin/if (1'b0) begin/
