# aoa_seq_assign.sv
# complete rises after the third pass
s/if (pass_count == 2'd3) begin/if (pass_count == 2'd2) begin/
